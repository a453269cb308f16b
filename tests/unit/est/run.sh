#!/bin/sh
# Builds the estimator testbench with Verilator (zero and random initial state) and Icarus Verilog
# (four states) and runs every case against the reference model.
# M selects the build (2, 3 or 4, default 3); further arguments name cases.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
M=${M:-3}
THREADS=${THREADS:-3}

# another revision's RTL, model and committed top-level cases (REVISION base, eco or metal)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
MODEL_DIR=${MODEL_DIR:-$ROOT/model}
CASES_DIR=${CASES_DIR:-$ROOT/tests/cases}
REVISION=${REVISION:-base}

BUILD=${BUILD:-$ROOT/build/unit/est}/m$M

SOURCES="$ROOT/tests/unit/est/est_tb.v
  $RTL_DIR/est.v $RTL_DIR/est_seq.v $RTL_DIR/est_lane.v $RTL_DIR/est_vec.v
  $RTL_DIR/recip.v $RTL_DIR/sram_cov.v $RTL_DIR/clock_gate.v
  $RTL_DIR/capture.v $RTL_DIR/sram_cap.v $RTL_DIR/coef.v
  $RTL_DIR/macros/fakeram7_64x28.v $RTL_DIR/macros/fakeram7_256x32.v
  $ROOT/tb/cells/ICGx2_ASAP7_75t_L.v"

mkdir -p "$BUILD"
echo "estimator bench at M = $M on $RTL_DIR, model $MODEL_DIR ($REVISION)"

verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -GM=$M \
  --top-module est_tb --Mdir "$BUILD/obj" -o est_tb $SOURCES > "$BUILD/verilator.log" 2>&1 \
  || { tail -n 30 "$BUILD/verilator.log"; exit 1; }

# every register and memory starts from a random value, chosen again by each run's seed
verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -GM=$M \
  --x-initial unique --x-assign unique \
  --top-module est_tb --Mdir "$BUILD/obj_random" -o est_tb $SOURCES > "$BUILD/verilator_random.log" 2>&1 \
  || { tail -n 30 "$BUILD/verilator_random.log"; exit 1; }

# every register and memory starts from X
iverilog -g2012 -P est_tb.M=$M -s est_tb -o "$BUILD/est_tb.vvp" $SOURCES > "$BUILD/iverilog.log" 2>&1 \
  || { tail -n 30 "$BUILD/iverilog.log"; exit 1; }

python3 "$ROOT/tests/unit/est/est_check.py" --m "$M" --model "$MODEL_DIR" --revision "$REVISION" \
  --committed "$CASES_DIR" --sim "$BUILD/obj/est_tb" --random-sim "$BUILD/obj_random/est_tb" \
  --four-state-sim "$BUILD/est_tb.vvp" --build "$BUILD/cases" "$@"
