#!/bin/sh
# Builds the estimator testbench with Verilator and runs every case against the reference model.
# M selects the build (2, 3 or 4, default 3); further arguments name cases.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
M=${M:-3}
BUILD=${BUILD:-/var/cache/txdpd/build/est}/m$M

mkdir -p "$BUILD"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -GM=$M \
  --top-module est_tb --Mdir "$BUILD/obj" -o est_tb \
  "$ROOT/tests/unit/est/est_tb.v" \
  "$ROOT/rtl/est.v" "$ROOT/rtl/est_seq.v" "$ROOT/rtl/est_lane.v" "$ROOT/rtl/est_vec.v" \
  "$ROOT/rtl/recip.v" "$ROOT/rtl/sram_cov.v" "$ROOT/rtl/clock_gate.v" \
  "$ROOT/rtl/macros/fakeram7_64x28.v" "$ROOT/tb/cells/ICGx2_ASAP7_75t_L.v" > "$BUILD/verilator.log" 2>&1

python3 "$ROOT/tests/unit/est/est_check.py" --m "$M" --sim "$BUILD/obj/est_tb" --build "$BUILD/cases" "$@"
