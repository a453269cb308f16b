#!/usr/bin/env bash
# Runs the top-level testbench on the RTL in Poppy, one simulation per run.
# Usage: tools/poppy_bench.sh [RUN...]   (a run is a plusargs string such as "+test=reset")
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_BUILD:-$root/build/bench_poppy}
period_ns=0.943
cd "$root" || exit 1

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=forward" "+test=readback" "+test=reset" "+test=ownership" "+test=silent")
  for folder in tests/cases/*/; do
    [ -f "$folder/stim.hex" ] && runs+=("+test=case +case=$(basename "$folder")")
  done
fi

mkdir -p "$work/logs"
sources=("$root"/tb/txdpd_tb.sv "$root"/rtl/*.v "$root"/rtl/macros/*.v "$root"/tb/cells/ICGx2_ASAP7_75t_L.v)
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/logs/$name.log"
  # shellcheck disable=SC2086
  timeout 600 poppy sim --threads 2 --build-threads 2 "${sources[@]}" --top txdpd_tb $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status)"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
