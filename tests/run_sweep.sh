#!/bin/bash
# Throughput sweep over short-row and short-column arrangements
set -u

cd "$(dirname "$0")/.."
source tests/bench_build.sh
out=${SWEEP_OUT:-build/sweep}
only=""
cases=""
while [ $# -gt 0 ]; do
  case $1 in
    --only) only=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    *) echo "usage: tests/run_sweep.sh [--only REGEX] [--cases FOLDER]"; exit 2 ;;
  esac
done
mkdir -p "$out"

# Generate the arrangements, or take the case files of a folder given with --cases
if [ -z "$cases" ]; then
  cases=$out/cases
  rm -rf "$cases"
  echo "generating the arrangements in $cases"
  if ! python3 tests/sweep_cases.py --out "$cases" ${only:+--only "$only"}; then
    echo "sweep failed: no arrangements generated"
    exit 1
  fi
fi
find "$cases" -name '*.hex' | sort | while read -r file; do
  if [ -z "$only" ] || basename "$file" .hex | grep -qE "$only"; then
    echo "$file"
  fi
done > "$out/list.txt"
count=$(wc -l < "$out/list.txt")
if [ "$count" -eq 0 ]; then
  echo "sweep failed: no case files in $cases${only:+ matching $only}"
  exit 1
fi
echo "$count arrangements"

# Build the bench with ALIGN_BEATS at 2 and at 3, side by side
echo "building the bench with ALIGN_BEATS at 2 and at 3"
bench_build "$out/align2" tb/tsunami_sre_tb.sv > "$out/align2.build.txt" 2>&1 &
build2=$!
{ bench_align_copy "$out/align3" && bench_build "$out/align3" "$out/align3/tsunami_sre_tb.sv" -GALIGN_BEATS=3; } \
  > "$out/align3.build.txt" 2>&1 &
build3=$!
built=1
wait $build2 || built=0
wait $build3 || built=0
cat "$out/align2.build.txt" "$out/align3.build.txt"
if [ "$built" -eq 0 ]; then
  echo "sweep failed: a build failed"
  exit 1
fi

# Run one arrangement on one build and print its result line. A run over its bound fails exactly one
# check, the throughput check, so any other failure or a missing FIGURE line counts as an error.
run_one() {
  local build=$1 file=$2 family name log status figure checks bound_checks verdict
  family=$(basename "$(dirname "$file")")
  name=$(basename "$file" .hex)
  log="$out/$build/logs/$family/$name.log"
  mkdir -p "$(dirname "$log")"
  timeout 120 "$out/$build/obj/tsunami_sre_tb" +test=shape +case_path="$file" +period_ns=0.889 > "$log" 2>&1
  status=$?
  figure=$(sed -n "s/^FIGURE tile_cycles_$name //p" "$log" | head -n 1)
  checks=$(grep -c "CHECK FAILED" "$log")
  bound_checks=$(grep -c "CHECK FAILED.*shape $name back to back take" "$log")
  if [ -z "$figure" ]; then
    verdict=error
  elif [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && [ "$checks" -eq 0 ]; then
    verdict=pass
  elif [ "$checks" -eq 1 ] && [ "$bound_checks" -eq 1 ] && grep -q '^BENCH FAIL' "$log"; then
    verdict=over
  else
    verdict=error
  fi
  printf "%s %s %s %s %s\n" "$build" "$family" "$name" "${figure:--}" "$verdict"
}
export -f run_one
export out

# Run every arrangement on both builds, three at a time
results=$out/results.txt
: > "$results"
total=$((2 * count))
echo "running $total simulations, 3 at a time"
start=$(date +%s)
for build in align2 align3; do
  sed "s|^|$build |" "$out/list.txt"
done | xargs -P 3 -L 1 bash -c 'run_one "$0" "$1"' >> "$results" &
runner=$!
while kill -0 $runner 2> /dev/null; do
  for second in $(seq 15); do
    kill -0 $runner 2> /dev/null && sleep 1
  done
  echo "$(wc -l < "$results") of $total runs done, $(grep -c ' over$' "$results") over, $(grep -c ' error$' "$results") errors"
done
wait $runner
echo "runs took $(( $(date +%s) - start )) s"

# Per-arrangement figures, and the summary by build and family
figures=$out/figures.txt
{
  echo "# build family arrangement cycles verdict"
  sort -k1,1 -k2,2 -k3,3 "$results"
} > "$figures"

# Print the figures of one build and family: the count at each figure, the runs over the bound and the worst
summarize() {
  local build=$1 family=$2 lines histogram worst
  lines=$(awk -v build="$build" -v family="$family" '$1 == build && $2 == family' "$figures")
  if [ -z "$lines" ]; then
    printf "%-7s %-8s no runs\n" "$build" "$family"
    return
  fi
  histogram=$(echo "$lines" | awk '{print $4}' | sort -n | uniq -c |
    awk '{printf $2 == "-" ? ", %d without a figure" : ", %d at %s", $1, $2}')
  worst=$(echo "$lines" | awk '$4 != "-"' | sort -k4,4nr -k3,3 | head -n 1 | awk '{print $4 " (" $3 ")"}')
  printf "%-7s %-8s %4d runs%s; %d over, %d errors; worst %s\n" "$build" "$family" "$(echo "$lines" | wc -l)" \
    "$histogram" "$(echo "$lines" | grep -c ' over$')" "$(echo "$lines" | grep -c ' error$')" "${worst:-none}"
}
for build in align2 align3; do
  for family in $(awk '!/^#/ {print $2}' "$figures" | sort -u); do
    summarize "$build" "$family"
  done
done > "$out/summary.txt"
echo "summary (cycles a tile between trailers after the first six tiles, bound 32.00 up to 870 nonzeros):"
cat "$out/summary.txt"
if grep -qE ' (over|error)$' "$figures"; then
  echo "first runs over the bound or in error:"
  grep -E ' (over|error)$' "$figures" | head -n 20
fi
echo "per-arrangement figures in $figures, logs in $out/align2/logs and $out/align3/logs"

# Fail on any run over its bound, any error and any missing result
done_runs=$(grep -vc '^#' "$figures")
over=$(grep -c ' over$' "$figures")
errors=$(grep -c ' error$' "$figures")
echo "$done_runs of $total runs, $over over the bound, $errors errors"
if [ "$done_runs" -ne "$total" ] || [ "$over" -ne 0 ] || [ "$errors" -ne 0 ]; then
  echo "sweep failed"
  exit 1
fi
echo "sweep passed"
