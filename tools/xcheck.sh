#!/usr/bin/env bash
# Unknown-state check after reset in Poppy, on the RTL or on a netlist with the kit's cell models.
# Usage: tools/xcheck.sh rtl [RTL_DIR] [BUILD_DIR], or tools/xcheck.sh netlist [NETLIST] [BUILD_DIR]
# XCHECK_BENCH and XCHECK_TOP name another four-state bench that prints XCHECK PASS.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
target=${1:-rtl}
source=${2:-}
work=${3:-$root/build/xcheck}/$target
threads=${XCHECK_THREADS:-2}
limit=${XCHECK_TIMEOUT:-1800}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
bench=${XCHECK_BENCH:-$root/tests/xcheck/xcheck_tb.sv}
top=${XCHECK_TOP:-xcheck_tb}

fail() {
  echo "FAIL xcheck $target: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
mkdir -p "$work" || fail "cannot make $work"
rm -f "$work/sim.log"
known=("$root"/rtl/macros/*.v "$root"/tb/cells/ICGx2_ASAP7_75t_L.v "$root"/tests/cells/ICGx8DC_ASAP7_75t_L.v)
start=$(date +%s)

case $target in
  rtl)
    rtl_dir=${source:-$root/rtl}
    sources=("$rtl_dir"/*.v)
    compgen -G "$rtl_dir/txdpd*.v" > /dev/null || fail "no top (txdpd*.v) in $rtl_dir"
    ;;
  netlist)
    netlist=${source:-$root/build/pnr/6_final.v}
    [ -s "$netlist" ] || fail "missing netlist $netlist"
    libs=("$lib_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz
          "$lib_dir"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_220123.lib)
    python3 "$root"/tests/scan/cell_models.py --netlist "$netlist" --netlist-out "$work/netlist.v" \
        --models "$work/cells.v" "${known[@]/#/--known=}" "${libs[@]}" || fail "cell models not generated"
    sources=("$work/netlist.v" "$work/cells.v")
    ;;
  *)
    fail "the target is rtl or netlist"
    ;;
esac

timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -nospecify \
    "$bench" "${sources[@]}" "${known[@]}" --top "$top" > "$work/sim.log" 2>&1
status=$?
end=$(date +%s)
grep '^XCHECK' "$work/sim.log"
echo "run time: $((end - start)) s"
if [ $status -ne 0 ] || ! grep -qx 'XCHECK PASS' "$work/sim.log"; then
  grep -v "^XCHECK" "$work/sim.log" | tail -n 5
  fail "simulator exit $status (124 is the $limit s limit), or no pass line"
fi
echo "PASS xcheck $target"
