#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus Verilog, judged against the chain list.
# Usage: [SCAN_TOP=top] tests/scan/run.sh NETLIST CHAIN_LIST BUILD_DIR
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/pnr/6_final.v}
chains=${2:-$root/build/pnr/scan_chains.txt}
work=${3:-$root/build/scan}
compile_limit=${SCAN_COMPILE_TIMEOUT:-900}
run_limit=${SCAN_RUN_TIMEOUT:-900}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
  echo "FAIL scan-sim: $*"
  exit 1
}

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work"/shift_out.txt "$work"/expected.txt "$work"/pattern.hex "$work"/sim.vvp
start=$(date +%s)

# Cell models from the Liberty views, without the physical-only cells
libs=("$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz
      "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
for lib in "${libs[@]}"; do
  [ -s "$lib" ] || fail "missing Liberty file $lib"
done
known=("$root"/rtl/macros/*.v "$root"/tb/cells/ICGx2_ASAP7_75t_L.v "$root"/tests/cells/ICGx8DC_ASAP7_75t_L.v)
python3 "$root"/tests/scan/cell_models.py --netlist "$netlist" --netlist-out "$work/netlist.v" \
    --models "$work/cells.v" "${known[@]/#/--known=}" "${libs[@]}" || fail "cell models not generated"

# Chain trace and pattern
# A trace that differs from the list is reported at the end, after the shift has been judged too.
python3 "$root"/tests/scan/scan_chains.py prepare "$work/netlist.v" "$chains" "$work/cells.v" "${known[@]}" \
    --out "$work" | tee "$work/trace.txt"
traced=${PIPESTATUS[0]}
[ -s "$work/expected.txt" ] && [ -s "$work/pattern.hex" ] || fail "no expected lengths or pattern"
cycles=$(cat "$work/cycles.txt") || fail "no cycle count"

# Build and shift
timeout "$compile_limit" iverilog -g2005 -DSCAN_TOP="${SCAN_TOP:-txdpd}" -o "$work/sim.vvp" -s scan_tb "$root/tests/scan/scan_tb.v" \
    "$work/netlist.v" "$work/cells.v" "${known[@]}" > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$work/compile.log"
  fail "compile ended with $status (124 is the $compile_limit s limit)"
fi
built=$(date +%s)
timeout "$run_limit" vvp -n "$work/sim.vvp" +cycles="$cycles" +pattern="$work/pattern.hex" \
    +out="$work/shift_out.txt" > "$work/sim.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "scan_tb: $cycles shift cycles done" "$work/sim.log" || grep -q FAIL "$work/sim.log"; then
  tail -n 20 "$work/sim.log"
  fail "simulation ended with $status (124 is the $run_limit s limit)"
fi
ran=$(date +%s)

python3 "$root"/tests/scan/scan_chains.py judge "$work" | tee "$work/verdict.txt"
status=${PIPESTATUS[0]}
echo "run time: $((built - start)) s to build, $((ran - built)) s to shift $cycles cycles"
[ "$traced" -ne 0 ] && echo "FAIL scan-sim: chain trace differs from the chain list"
[ "$status" -ne 0 ] && echo "FAIL scan-sim: shift pattern not seen as expected"
[ "$traced" -eq 0 ] && [ "$status" -eq 0 ] || exit 1
echo "PASS scan-sim"
