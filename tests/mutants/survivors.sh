#!/usr/bin/env bash
# Runs the restart run of the bench on the RTL, on survivor 17 and on a tap line that reset never clears.
# Usage: tests/mutants/survivors.sh [FOLDER]   (default build/mutants)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
folder=${1:-$root/build/mutants}
run="+test=restart"
cd "$root" || exit 1
mkdir -p "$folder"

failed=0

# the RTL passes
if BENCH_BUILD="$folder/bench_rtl" tests/run_bench.sh "$run" > "$folder/rtl.out" 2>&1; then
  echo "PASS rtl"
else
  echo "FAIL rtl: the run does not pass on the RTL"
  failed=$((failed + 1))
fi

# each mutant is caught
for mutant in 17 taps_lost; do
  python3 tests/mutants/mutate.py "$mutant" "$folder/rtl_$mutant" > /dev/null || exit 1
  if BENCH_RTL="$folder/rtl_$mutant" BENCH_BUILD="$folder/bench_$mutant" tests/run_bench.sh "$run" \
      > "$folder/mutant_$mutant.out" 2>&1; then
    echo "FAIL mutant $mutant: not caught"
    failed=$((failed + 1))
  elif grep -q '^FAIL test=restart (exit 0, last line: BENCH FAIL)' "$folder/mutant_$mutant.out"; then
    echo "PASS mutant $mutant caught:"
    grep '^ERROR' "$folder/bench_$mutant/logs/test=restart.log" | head -n 2 | sed 's/^/    /'
  else
    echo "FAIL mutant $mutant: the bench did not run to its end"
    tail -n 3 "$folder/mutant_$mutant.out"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ]
