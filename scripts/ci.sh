#!/usr/bin/env bash
# Landing checks: specification lock, RTL bench, flow through global placement, equivalence, early sign-off,
# the same function and early checks for the ECO and metal revisions, and the derivative's and the
# low-power level's own flows and function checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# sign-off verdict: OPEN and PARTIAL are accepted, since open items stand in signoff/pending
verdict() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  local status=$?
  tail -n 25 "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# background NAME COMMAND...: a check that runs beside the others; collect NAME waits for it and
# prints its output
declare -A pids
background() {
  local name=$1
  shift
  ( "$@" > "build/ci/$name.out" 2>&1; echo $? > "build/ci/$name.status" ) &
  pids[$name]=$!
}

collect() {
  local name=$1
  wait "${pids[$name]}"
  cat "build/ci/$name.out"
  [ "$(cat "build/ci/$name.status" 2>/dev/null)" = 0 ]
}

mkdir -p build/ci
only=${SIGNOFF_ONLY:-lock,design,bench,mutants,coverage}

step model python3 model/test_model.py
step model-hold python3 model/test_hold.py
step hold-source make hold-source
step eco-source make eco-source
step metal-source make metal-source
step m3-source make m3-source
step m3-cases make m3-cases-check
step lp-source make lp-source

# Function checks of the three revisions (bench, mutants, coverage), side by side with the flow below
background function verdict build/ci/function.log signoff run signoff/txdpd.toml --only "$only"
background eco-function verdict build/ci/eco_function.log signoff run signoff/txdpd_eco.toml --only "$only"
background metal-function verdict build/ci/metal_function.log signoff run signoff/txdpd_metal.toml --only "$only"
background m3-function verdict build/ci/m3_function.log signoff run signoff/txdpd_m3.toml --only "$only"
background lp-function verdict build/ci/lp_function.log signoff run signoff/txdpd_lp.toml --only "$only"

# HOLD bench on the RTL of every level, and its bad case
background hold-bench make hold-bench hold-bench-bad

# The derivative's synthesis, flow through global placement with its own checks, the outline's bad case,
# the proof of its placed netlist and its early sign-off, beside the base's flow
m3_flow() {
  local part
  for part in m3-synth m3-ci-place m3-outline-bad; do
    echo "--- $part"
    make "$part" || return 1
  done
  echo "--- m3-equivalence"
  make m3-equiv-place M3_PLACED_NETLIST=build/m3/pnr/2_2_scan.v || return 1
  echo "--- m3-signoff-early"
  verdict build/ci/m3_early.log signoff run signoff/txdpd_m3.toml --early build/m3/pnr/2_2_scan.def
}
background m3-flow m3_flow

# The low-power level's synthesis with inferred clock gates, the proof of that netlist, its flow through
# global placement with the floorplan check, the outline's bad case, the proof of its placed netlist and
# its early sign-off, beside the base's flow. Its bench is the metal revision's, run above on its own RTL.
lp_flow() {
  local part
  for part in lp-source lp-synth lp-equiv-synth lp-equiv-frozen lp-ci-place lp-outline-bad; do
    echo "--- $part"
    make "$part" || return 1
  done
  echo "--- lp-equivalence"
  make lp-equiv-place LP_PLACED_NETLIST=build/lp/pnr/2_2_scan.v || return 1
  echo "--- lp-signoff-early"
  verdict build/ci/lp_early.log signoff run signoff/txdpd_lp.toml --early build/lp/pnr/2_2_scan.def
}
background lp-flow lp_flow

# Unit benches of both depths, their bad cases, the proofs of the derivative's mutant survivors and the
# proofs of the low-power level's macro clock gates with their bad cases
unit_and_proofs() {
  local part
  for part in unit-fwd m3-unit-fwd m3-unit-bad m3-mutant-proof m3-mutant-taps-proof m3-column-proof \
      m3-mutant-column-proof lp-proofs lp-proofs-bad; do
    echo "--- $part"
    make "$part" || return 1
  done
}
background unit-and-proofs unit_and_proofs

# ECO and metal revisions: synthesized netlists of the patched copies and their early sign-off, beside
# the base's flow, which holds the foreground for most of the run
revision_early() {
  local revision=$1
  echo "--- $revision-synthesis"
  make "build/$revision/synth/txdpd.v" || return 1
  echo "--- $revision-signoff-early"
  verdict "build/ci/${revision}_early.log" signoff run "signoff/txdpd_$revision.toml" --early "build/$revision/synth/txdpd.v"
}
background eco-early revision_early eco
background metal-early revision_early metal

step mutant-taps make mutant-taps
step mutant-taps-proof make mutant-taps-proof
step synthesis make synth
step place-global make ci-place
step floorplan-bad-case make check-floorplan-bad
step equivalence make equiv-place PLACED_NETLIST=build/pnr/2_2_scan.v
step signoff-early verdict build/ci/early.log signoff run signoff/txdpd.toml --early build/pnr/2_2_scan.def

step eco-early collect eco-early
step metal-early collect metal-early
step signoff-function collect function
step eco-signoff-function collect eco-function
step metal-signoff-function collect metal-function
step m3-flow collect m3-flow
step m3-signoff-function collect m3-function
step lp-flow collect lp-flow
step lp-signoff-function collect lp-function
step unit-and-proofs collect unit-and-proofs
step hold-bench collect hold-bench

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
