#!/usr/bin/env bash
# Landing checks: specification lock, RTL bench, flow through global placement, equivalence, early sign-off,
# and the same function and early checks for the ECO and metal revisions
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

mkdir -p build/ci

step model python3 model/test_model.py
step signoff-function verdict build/ci/function.log signoff run signoff/txdpd.toml --only "${SIGNOFF_ONLY:-lock,design,bench,mutants,coverage}"
step mutant-taps make mutant-taps
step mutant-taps-proof make mutant-taps-proof
step synthesis make synth
step place-global make ci-place
step floorplan-bad-case make check-floorplan-bad
step equivalence make equiv-place PLACED_NETLIST=build/pnr/2_2_scan.v
step signoff-early verdict build/ci/early.log signoff run signoff/txdpd.toml --early build/pnr/2_2_scan.def

# ECO revision: the patched copy, its bench, mutants and coverage, and its synthesized netlist
step eco-source make eco-source
step eco-signoff-function verdict build/ci/eco_function.log signoff run signoff/txdpd_eco.toml --only "${SIGNOFF_ONLY:-lock,design,bench,mutants,coverage}"
step eco-synthesis make build/eco/synth/txdpd.v
step eco-signoff-early verdict build/ci/eco_early.log signoff run signoff/txdpd_eco.toml --early build/eco/synth/txdpd.v

# Metal revision: the same on its patched copy
step metal-source make metal-source
step metal-signoff-function verdict build/ci/metal_function.log signoff run signoff/txdpd_metal.toml --only "${SIGNOFF_ONLY:-lock,design,bench,mutants,coverage}"
step metal-synthesis make build/metal/synth/txdpd.v
step metal-signoff-early verdict build/ci/metal_early.log signoff run signoff/txdpd_metal.toml --early build/metal/synth/txdpd.v

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
