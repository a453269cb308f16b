#!/usr/bin/env bash
# Equivalence of a mutated copy of the RTL against the RTL, both started by 16 cycles of reset
# Usage: tools/mutant_proof.sh UNIT VARIANT FOLDER EXPECT
#   UNIT     coef (the coefficient register alone) or forward (tests/mutants/forward_path.v)
#   VARIANT  a name known to tests/mutants/mutate.py
#   EXPECT   equivalent or different
set -u

unit=$1
variant=$2
folder=$3
expect=$4
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
lib=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

case $unit in
  coef)
    top=coef
    files="coef.v clock_gate.v"
    wrapper=""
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
python3 "$root/tests/mutants/mutate.py" "$variant" "$work/rtl" > /dev/null || exit 1

golden=""
mutant=""
for file in $files; do
  golden="$golden $root/rtl/$file"
  mutant="$mutant $work/rtl/$file"
done

# reference of the RTL, and the mutant as a netlist of Yosys's gate cells
gatesyn ref --top $top --lib "$lib" -o "$work/in/ref.v" --findings "$work/in/ref.findings" \
    $golden $wrapper > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "the RTL leaves the values above open: golden_x is dont_care"
fi

# Yosys writes an x on bits that nothing reads, which the checker refuses, so they are tied to 0.
yosys -q -p "read_liberty -lib $lib; read_verilog $mutant $wrapper; hierarchy -check -top $top; \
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
reset_cycles: 16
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
if [ "$expect" = equivalent ] && [ $status -eq 0 ]; then
  exit 0
elif [ "$expect" = different ] && [ $status -eq 1 ]; then
  exit 0
fi
echo "$unit $variant: expected $expect (exit $status)"
exit 1
