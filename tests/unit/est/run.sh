#!/bin/sh
# Builds the estimator testbench with Verilator (zero and random initial state) and Icarus Verilog
# (four states) and runs every case against the reference model.
# M selects the build (2, 3 or 4, default 3); further arguments name cases.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
M=${M:-3}
THREADS=${THREADS:-3}
BUILD=${BUILD:-/var/cache/txdpd/build/est}/m$M

SOURCES="$ROOT/tests/unit/est/est_tb.v
  $ROOT/rtl/est.v $ROOT/rtl/est_seq.v $ROOT/rtl/est_lane.v $ROOT/rtl/est_vec.v
  $ROOT/rtl/recip.v $ROOT/rtl/sram_cov.v $ROOT/rtl/clock_gate.v
  $ROOT/rtl/capture.v $ROOT/rtl/sram_cap.v $ROOT/rtl/coef.v
  $ROOT/rtl/macros/fakeram7_64x28.v $ROOT/rtl/macros/fakeram7_256x32.v
  $ROOT/tb/cells/ICGx2_ASAP7_75t_L.v"

mkdir -p "$BUILD"
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -GM=$M \
  --top-module est_tb --Mdir "$BUILD/obj" -o est_tb $SOURCES > "$BUILD/verilator.log" 2>&1

# every register and memory starts from a random value, chosen again by each run's seed
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -GM=$M \
  --x-initial unique --x-assign unique \
  --top-module est_tb --Mdir "$BUILD/obj_random" -o est_tb $SOURCES > "$BUILD/verilator_random.log" 2>&1

# every register and memory starts from X
iverilog -g2012 -P est_tb.M=$M -s est_tb -o "$BUILD/est_tb.vvp" $SOURCES > "$BUILD/iverilog.log" 2>&1

python3 "$ROOT/tests/unit/est/est_check.py" --m "$M" --sim "$BUILD/obj/est_tb" \
  --random-sim "$BUILD/obj_random/est_tb" --four-state-sim "$BUILD/est_tb.vvp" \
  --build "$BUILD/cases" "$@"
