#!/bin/bash
# Build the top-level testbench with Verilator and run every plusargs entry, then the runs that depend on
# the alignment window again with ALIGN_BEATS at 3
set -u

cd "$(dirname "$0")/.."
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=latency"
  "+test=window"
  "+test=errors"
  "+test=registers"
  "+test=backpressure +seed=1"
  "+test=backpressure +seed=2"
  "+test=boundaries"
  "+test=core_reset"
  "+test=cfg_reset"
  "+test=both_resets"
  "+test=directed"
)

# Runs that depend on the alignment window, repeated with ALIGN_BEATS at 3
align3_runs=(
  "+test=workload"
  "+test=latency"
  "+test=window"
  "+test=errors"
  "+test=directed"
)

passed=0
failed=0

# Build a bench source into a folder of its own, with extra Verilator options
build() {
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

# Run each entry from the project root, with the clock period last as the signoff tool adds it
run_all() {
  local dir=$1 label=$2 args name log start status seconds last figures checks
  shift 2
  for args in "$@"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/tsunami_sre_tb" $args +period_ns=0.889 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      printf "PASS %-36s %6.1f s %s\n" "$label$name" "$seconds" "$figures"
    else
      failed=$((failed + 1))
      checks=$(grep -c "CHECK FAILED" "$log")
      printf "FAIL %-36s %6.1f s exit %d, %d checks failed, see %s %s\n" "$label$name" "$seconds" "$status" "$checks" \
        "$log" "$figures"
    fi
  done
}

# Default build, as the signoff tool builds it
if build "$out" tb/tsunami_sre_tb.sv; then
  run_all "$out" "" "${runs[@]}"
else
  failed=$((failed + ${#runs[@]}))
fi

# ALIGN_BEATS at 3. The bench instantiates the block without overriding its parameters, so this build
# compiles a copy whose instance hands on the bench's own ALIGN_BEATS.
mkdir -p "$out/align3"
sed 's/^  tsunami_sre dut (/  tsunami_sre #(.ALIGN_BEATS(ALIGN_BEATS)) dut (/' tb/tsunami_sre_tb.sv \
  > "$out/align3/tsunami_sre_tb.sv"
if ! grep -q 'tsunami_sre #(.ALIGN_BEATS(ALIGN_BEATS)) dut (' "$out/align3/tsunami_sre_tb.sv"; then
  echo "the block's instance was not found in tb/tsunami_sre_tb.sv"
  failed=$((failed + ${#align3_runs[@]}))
elif build "$out/align3" "$out/align3/tsunami_sre_tb.sv" -GALIGN_BEATS=3; then
  run_all "$out/align3" "align3 " "${align3_runs[@]}"
else
  failed=$((failed + ${#align3_runs[@]}))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
