#!/usr/bin/env bash
# Equivalence of a mutated copy of the RTL against the RTL, both started by a reset of 16 cycles (est_seq: 1)
# Usage: tools/mutant_proof.sh UNIT VARIANT FOLDER EXPECT
#   UNIT     coef (the coefficient register alone), est_seq (the estimator's sequencer alone) or forward
#            (tests/mutants/forward_path.v)
#   VARIANT  a name known to tests/mutants/mutate.py
#   EXPECT   equivalent or different
# MUTANT_SOURCE names another source folder than rtl/, and MUTANT_M sets the parameter M of the top.
set -u

unit=$1
variant=$2
folder=$3
expect=$4
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
sources=$(cd "${MUTANT_SOURCE:-$root/rtl}" && pwd) || exit 1
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
reset_cycles=16
open_x=dont_care

case $unit in
  coef)
    top=coef
    files="coef.v clock_gate.v"
    wrapper=""
    ;;
  est_seq)
    top=est_seq
    files="est_seq.v"
    wrapper=""
    # With 16 cycles of reset eqcheck finds no relation between the registers and ends with no answer,
    # so the run starts from one. Reset stays a free input after it, which covers every longer reset.
    reset_cycles=1
    # The x of est_seq are mux defaults that no select reaches, so they are kept free, the stricter claim.
    open_x=free
    ;;
  forward)
    top=forward_path
    files="basis.v taps.v filter.v sat.v coef.v clock_gate.v"
    wrapper=$root/tests/mutants/forward_path.v
    ;;
  *)
    echo "unknown unit $unit"
    exit 1
    ;;
esac

# eqcheck refuses paths through the build link, so the job runs in the real folder
mkdir -p "$folder"
work=$(cd -P "$folder" && pwd)/${unit}_$variant
rm -rf "$work"
mkdir -p "$work/in/mutant"
python3 "$root/tests/mutants/mutate.py" --source "$sources" "$variant" "$work/rtl" > /dev/null || exit 1

parameters=""
chparam=""
if [ -n "${MUTANT_M:-}" ]; then
  parameters="-G M=$MUTANT_M"
  chparam="-chparam M $MUTANT_M"
fi

golden=""
mutant=""
for file in $files; do
  golden="$golden $sources/$file"
  mutant="$mutant $work/rtl/$file"
done

# reference of the RTL, and the mutant as a netlist of Yosys's gate cells
gatesyn ref --top $top $parameters --lib "$lib" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    $golden $wrapper > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=$open_x
  echo "the RTL leaves the values above open: golden_x is $golden_x"
fi

# Yosys writes an x on bits that nothing reads, which the checker refuses, so they are tied to 0.
yosys -q -p "read_liberty -lib $lib; read_verilog $mutant $wrapper; hierarchy -check -top $top $chparam; \
    proc; flatten; memory; techmap; opt_clean -purge; setundef -zero; \
    write_verilog -noattr -noexpr $work/in/mutant/net.v" > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: reset
reset: {reset: 1}
reset_cycles: $reset_cycles
golden_x: $golden_x
coarse_cells: true
fine_cells: both
clock: ['clk']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

(cd "$work" && exec eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
verdict=$(grep 'Verdict:' "$work/eqcheck.out" | tail -n 1 | sed 's/.*Verdict: //')
echo "$unit $variant: $verdict"
if [ "$expect" = equivalent ] && [ $status -eq 0 ] && [[ $verdict == EQUIVALENT* ]]; then
  exit 0
elif [ "$expect" = different ] && [ $status -eq 1 ] && [[ $verdict == NOT-EQUIVALENT* ]]; then
  exit 0
fi
echo "$unit $variant: expected $expect (exit $status)"
exit 1
