#!/usr/bin/env bash
# Four-state simulation with Poppy
#
# Usage: tools/fourstate.sh FILELIST TOP [SEED]
# Runs TOP from FILELIST in four states and passes only when the run ends
# with "N passed, 0 failed" and the simulator exits 0.
set -euo pipefail

filelist="$1"
top="$2"
seed="${3:-1}"
log="$(mktemp)"

echo "fourstate: poppy sim -f ${filelist} --top ${top} --seed ${seed}"
status=0
timeout 900 poppy sim -f "${filelist}" --top "${top}" --seed "${seed}" >"${log}" 2>&1 || status=$?
grep -v "has no time unit" "${log}" || true

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${log}" | tail -1 || true)"
rm -f "${log}"
if [ "${status}" -ne 0 ]; then
  echo "fourstate: FAIL, the simulator exited ${status}"
  exit 1
fi
if [ -z "${summary}" ]; then
  echo "fourstate: FAIL, no result line"
  exit 1
fi
case "${summary}" in
  *" 0 failed") echo "fourstate: PASS (${summary})" ;;
  *) echo "fourstate: FAIL (${summary})"; exit 1 ;;
esac
