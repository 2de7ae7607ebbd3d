#!/bin/bash
# Build the top-level testbench with Verilator and run every plusargs entry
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
  "+test=short_resets"
)

# Build
echo "building the bench in $out"
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module tsunami_sre_tb \
    rtl/*.sv tb/macros/*.v tb/*.sv --Mdir "$out/obj" -o tsunami_sre_tb > "$out/build.log" 2>&1; then
  grep -m 20 -A 3 "%Error" "$out/build.log"
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each entry from the project root, with the clock period last as the signoff tool adds it
passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/tsunami_sre_tb" $args +period_ns=0.889 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf "PASS %-28s %6.1f s %s\n" "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    checks=$(grep -c "CHECK FAILED" "$log")
    printf "FAIL %-28s %6.1f s exit %d, %d checks failed, see %s\n" "$name" "$seconds" "$status" "$checks" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
