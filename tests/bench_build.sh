# Bench builds for the runners

# Build a bench source into a folder of its own, with extra Verilator options
bench_build() {
  local dir=$1 bench=$2
  shift 2
  mkdir -p "$dir"
  echo "building $bench in $dir $*"
  if ! verilator --binary --timing -j 2 -Wno-fatal --top-module tsunami_sre_tb "$@" \
      rtl/*.sv tb/macros/*.v "$bench" --Mdir "$dir/obj" -o tsunami_sre_tb > "$dir/build.log" 2>&1; then
    grep -m 20 -A 3 "%Error" "$dir/build.log"
    echo "build failed, see $dir/build.log"
    return 1
  fi
}

# Copy the bench into a folder with the block's instance handing on the bench's own ALIGN_BEATS. The bench
# instantiates the block without overriding its parameters, so a build with -GALIGN_BEATS needs this copy.
bench_align_copy() {
  local dir=$1
  mkdir -p "$dir"
  sed 's/^  tsunami_sre dut (/  tsunami_sre #(.ALIGN_BEATS(ALIGN_BEATS)) dut (/' tb/tsunami_sre_tb.sv \
    > "$dir/tsunami_sre_tb.sv"
  if ! grep -q 'tsunami_sre #(.ALIGN_BEATS(ALIGN_BEATS)) dut (' "$dir/tsunami_sre_tb.sv"; then
    echo "the block's instance was not found in tb/tsunami_sre_tb.sv"
    return 1
  fi
}
