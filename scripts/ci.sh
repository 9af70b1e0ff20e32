#!/usr/bin/env bash
# Continuous integration steps
#
# Runs every step even after a failure, so that one landing shows all that
# is broken, and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

run_step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "ci: step ${name}: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step ${name} PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_steps+=("${name}")
    echo "ci: step ${name} FAIL in $(( $(date +%s) - start )) s"
  fi
}

run_step model make test-model
run_step solver make test-solver
run_step xprop make xprop
run_step xprop-fault make xprop-fault
run_step signoff-rtl make ci-signoff
run_step functional-sources make functional-sources
run_step functional-config signoff validate signoff/feldspar_dpd_eco2.toml
run_step xprop-functional make xprop-functional-rtl
run_step signoff-functional make ci-signoff-functional
run_step flow make flow-ci
run_step early make early
run_step floorplan make check-floorplan
run_step floorplan-fault make check-floorplan-fault
run_step equiv make equiv-place
run_step equiv-fault make equiv-fault
run_step scan make scan-sim
run_step scan-fault make scan-sim-fault
run_step xprop-netlist make xprop-netlist
run_step xprop-netlist-fault make xprop-netlist-fault
run_step kit make kit
run_step kit-signoff-config signoff validate signoff/feldspar_dpd_eco.toml
run_step route make finish
run_step kit-rc make check-kit-rc
run_step kit-rc-fault make check-kit-rc-fault

if [ "${failed}" -ne 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
