#!/usr/bin/env bash
# Seed a reset fault into a copy of the RTL for the four-state check
#
# Usage: tests/xprop/fault.sh OUTDIR
# Writes OUTDIR/files.f naming a copy of the RTL in which the status
# queue's read pointer has lost its reset, so the output valid is unknown
# after reset. The four-state check must fail on it.
set -euo pipefail

out="$1"
rm -rf "${out}"
mkdir -p "${out}/rtl"
cp -r rtl/. "${out}/rtl/"

# Drop the read pointer's reset
sed -i '/read_ptr <= 3.d0;/d' "${out}/rtl/stream_tx.sv"
if grep -q "read_ptr <= 3'd0;" "${out}/rtl/stream_tx.sv"; then
  echo "xprop fault: the reset line was not found"
  exit 1
fi
if cmp -s rtl/stream_tx.sv "${out}/rtl/stream_tx.sv"; then
  echo "xprop fault: the copy is unchanged"
  exit 1
fi

# List the files as the check lists them, from the copy
sed -e "s|^rtl/|${out}/rtl/|" build/xprop/files.f > "${out}/files.f"
echo "xprop fault: wrote ${out}/files.f"
