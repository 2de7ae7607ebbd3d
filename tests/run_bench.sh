#!/bin/bash
# Build the top-level testbench with Verilator and run every plusargs entry, then the runs that depend on
# the alignment window again with ALIGN_BEATS at 3
set -u

cd "$(dirname "$0")/.."
source tests/bench_build.sh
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
  "+test=fifo_full +seed=1"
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
if bench_build "$out" tb/tsunami_sre_tb.sv; then
  run_all "$out" "" "${runs[@]}"
else
  failed=$((failed + ${#runs[@]}))
fi

# ALIGN_BEATS at 3
if ! bench_align_copy "$out/align3"; then
  failed=$((failed + ${#align3_runs[@]}))
elif bench_build "$out/align3" "$out/align3/tsunami_sre_tb.sv" -GALIGN_BEATS=3; then
  run_all "$out/align3" "align3 " "${align3_runs[@]}"
else
  failed=$((failed + ${#align3_runs[@]}))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
