#!/usr/bin/env bash
# Builds the top-level testbench on the RTL with Verilator and runs every run of it.
# Usage: tests/run_bench.sh [RUN...]   (a run is a plusargs string such as "+test=reset")
# BENCH_RTL names another copy of the RTL folder, for a check on a deliberately broken copy.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
rtl=${BENCH_RTL:-rtl}
threads=${BENCH_THREADS:-2}
period_ns=0.943
cd "$root" || exit 1

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=forward" "+test=readback" "+test=reset" "+test=ownership" "+test=silent" "+test=restart")
  for folder in tests/cases/*/; do
    [ -f "$folder/stim.hex" ] && runs+=("+test=case +case=$(basename "$folder")")
  done
  if [ ${#runs[@]} -eq 7 ]; then
    echo "no generated cases in tests/cases"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

mkdir -p "$build/logs"
sources=(tb/txdpd_tb.sv "$rtl"/*.v "$rtl"/macros/*.v tb/cells/ICGx2_ASAP7_75t_L.v)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j "$threads" \
    --top-module txdpd_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "bench build failed"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/Vtxdpd_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status, last line: $last)"
  fi
  grep '^FIGURE' "$log" | sed 's/^/    /'
done
end=$(date +%s.%N)
echo "run time $(echo "$end - $start" | bc) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
