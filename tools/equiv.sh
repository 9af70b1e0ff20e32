#!/usr/bin/env bash
# Equivalence of a netlist to the RTL with eqcheck
#
# Usage: tools/equiv.sh NETLIST WORK_DIR [BUDGET_S]
# EQUIV_DESIGN names another design file and EQUIV_STAGES other synthesis
# stages, for the patched RTL of the functional ECO.
# Exits 0 when eqcheck proves the netlist equal to the RTL, 1 when it finds
# a difference, and 2 when it gives no answer or cannot run.
set -euo pipefail

netlist="$1"
work="$2"
budget="${3:-240}"
root="$(pwd -P)"
stages="${EQUIV_STAGES:-${root}/build/synth/stages}"
design="${EQUIV_DESIGN:-design.json}"
lib_dir="$(readlink -f "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM")"
start=$(date +%s)

fail() {
  echo "equiv: FAIL, $1"
  echo "0 passed, 1 failed"
  exit 2
}

# Check the inputs
command -v eqcheck >/dev/null || fail "eqcheck is not installed"
command -v gatesyn >/dev/null || fail "gatesyn is not installed"
[ -s "${netlist}" ] || fail "${netlist} is missing"
[ -s "${stages}/hints.lec" ] || fail "${stages} holds no synthesis stages"
[ -s "${design}" ] || fail "${design} is missing"

# Work in the real folder, since eqcheck refuses paths through links
mkdir -p "${work}"
work="$(cd -P "${work}" && pwd)"
rm -rf "${work}/in" "${work}/job.yaml" "${work}/eqcheck.log" "${work}/report.json"
mkdir -p "${work}/in"
echo "equiv: working in ${work}"

# Write the reference with the macros as boxes and without scan_out
top="$(python3 -c "import json; print(json.load(open('${design}'))['top'])")"
read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('${design}'))['files']))")"
read -r -a macros <<< "$(python3 -c "import json; print(' '.join(json.load(open('${design}'))['macros']))")"
# The RTL instantiates clock gates (SEQ, LVT) and tie cells (SIMPLE, RVT)
reference_options=(--lib "${lib_dir}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
  --lib "${lib_dir}/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz")
for macro in "${macros[@]}"; do
  reference_options+=(--lib "${lib_dir}/${macro}.lib" --blackbox "${macro}")
done
echo "equiv: writing the reference of ${top} from ${#rtl_files[@]} RTL files"
gatesyn ref --top "${top}" "${reference_options[@]}" --remove-port scan_out \
  --findings "${work}/in/ref.findings" -o "${work}/in/ref.v" "${rtl_files[@]}" > "${work}/ref.log" 2>&1 \
  || { cat "${work}/ref.log"; fail "the reference was not written"; }
if grep -E '^(stop|z|undriven|latch|async|full_case|parallel_case) ' "${work}/in/ref.findings"; then
  fail "the reference has findings that this job does not cover"
fi

# Copy the netlist without scan_out, which the reference lacks
echo "equiv: copying ${netlist} without scan_out"
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/^\s*output\s*\[15:0\]\s*scan_out\s*;/  wire [15:0] scan_out;/m' \
  "${netlist}" > "${work}/in/net.v"
grep -q 'output.*scan_out' "${work}/in/net.v" && fail "scan_out is still a port of the netlist copy"
cp -r "${stages}" "${work}/in/stages"

# Fill in the job
liberty=""
for vt in LVT RVT SLVT; do
  for file in "asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" \
      "asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz" \
      "asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"; do
    liberty="${liberty}'${lib_dir}/${file}', "
  done
done
for macro in "${macros[@]}"; do
  liberty="${liberty}'${lib_dir}/${macro}.lib', "
done
sed -e "s|@TOP@|${top}|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@BUDGET@|${budget}|" \
  "${root}/tools/equiv_job.yaml" > "${work}/job.yaml"

# Run the proof, showing its progress and verdict
echo "equiv: eqcheck --config job.yaml, budget ${budget} s"
set +e
(cd "${work}" && exec timeout $((budget + 60)) eqcheck --config job.yaml) > "${work}/run.log" 2>&1 &
pid=$!
tail --pid="${pid}" -n +1 -f "${work}/run.log" | grep --line-buffered -E 'at work|Found difference for|Verdict' | cut -c1-400
wait "${pid}"
status=$?
set -e
if [ "${status}" -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' "${work}/run.log"; then
  status=5
fi

elapsed=$(( $(date +%s) - start ))
case "${status}" in
  0)
    echo "equiv: PASS, ${netlist} is equal to the RTL (${elapsed} s)"
    echo "1 passed, 0 failed"
    ;;
  1)
    sed -n 's/.*Found difference for PO: \([^ ]*\).*/equiv: differs at \1/p' "${work}/run.log" | sort -u
    echo "equiv: FAIL, ${netlist} differs from the RTL (${elapsed} s)"
    echo "0 passed, 1 failed"
    exit 1
    ;;
  *)
    fail "eqcheck ended with exit ${status} after ${elapsed} s, which is not a verdict of equal (see ${work}/run.log)"
    ;;
esac
