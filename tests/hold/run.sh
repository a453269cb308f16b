#!/usr/bin/env bash
# Builds tb/hold_tb.sv on one level's RTL with Verilator and runs both of its runs.
# Usage: tests/hold/run.sh RTL BUILD [NAME=VALUE...]
# RTL is a folder of .v files or a file that lists sources one a line, BUILD the build folder, and each
# NAME=VALUE a define (HOLD_DUT=txdpd_m3 for the derivative).
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 RTL BUILD [NAME=VALUE...]"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$1
build=$2
shift 2
threads=${HOLD_THREADS:-2}
period_ns=0.943
runs=("+test=manual" "+test=loop")
cd "$root" || exit 1

# sources
sources=(tb/hold_tb.sv)
if [ -d "$rtl" ]; then
  sources+=("$rtl"/*.v)
elif [ -f "$rtl" ]; then
  while read -r line; do
    [ -n "$line" ] && sources+=("$line")
  done < "$rtl"
else
  echo "no RTL at $rtl"
  echo "FAIL build"
  exit 1
fi
sources+=(rtl/macros/*.v tb/cells/ICGx2_ASAP7_75t_L.v tests/cells/ICGx8DC_ASAP7_75t_L.v)

defines=()
for define in "$@"; do
  defines+=("+define+$define")
done

# build
mkdir -p "$build/obj" "$build/logs"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j "$threads" "${defines[@]}" \
    --top-module hold_tb -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

# runs
failed=0
for run in "${runs[@]}"; do
  name=${run#+}
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  timeout 120 "$build/obj/Vhold_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(printf "%.2f" "$(echo "$end - $start" | bc)")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    first=$(grep -m 1 -e 'BENCH FAIL' -e '%Error' "$log" || true)
    echo "FAIL $name ($seconds s, exit $status): ${first:-$last}"
  fi
done
[ $failed -eq 0 ]
