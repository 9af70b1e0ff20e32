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
run_step functional-sources make functional-sources
run_step functional-config signoff validate signoff/feldspar_dpd_eco2.toml
run_step xprop-functional make xprop-functional-rtl
run_step signoff-functional make ci-signoff-functional
run_step kit make kit
run_step kit-signoff-config signoff validate signoff/feldspar_dpd_eco.toml
run_step compact-config signoff validate signoff/feldspar_dpd_compact.toml
run_step spare-config signoff validate signoff/feldspar_dpd_spare.toml
run_step metal-sources make metal-sources
run_step queue-sources make queue-sources
run_step queue-config signoff validate signoff/feldspar_dpd_queue.toml
run_step signoff-queue make ci-signoff-queue
run_step queue-flow make queue-flow-ci
run_step queue-floorplan make queue-check-floorplan
run_step queue-early make queue-early
run_step queue-equiv make equiv-queue-place
run_step queue-scan make scan-sim-queue-place
run_step fast-sources make fast-sources
run_step fast-config signoff validate signoff/feldspar_dpd_fast.toml
run_step fast-flow make fast-flow-ci
run_step fast-floorplan make fast-check-floorplan
run_step fast-floorplan-fault make fast-check-floorplan-fault
run_step fast-banned-fault make fast-banned-fault
run_step fast-early make fast-early
run_step fast-equiv make equiv-fast-place
run_step fast-equiv-fault make equiv-fast-fault
run_step fast-scan make scan-sim-fast-place
run_step fast-scan-fault make scan-sim-fast-fault

if [ "${failed}" -ne 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
