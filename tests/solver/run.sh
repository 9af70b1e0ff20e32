#!/usr/bin/env bash
# Build and run the solver unit testbench
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/solver"
cases="${CASES:-${root}/tests/cases/solver}"
mkdir -p "${build}"

# Use the project's cell models, or a plain model of the clock gate
cells="${root}/tb/cell_models.sv"
if [ ! -f "${cells}" ]; then
  cells="${build}/icg_model.sv"
  cat > "${cells}" <<'MODEL'
// Behavioural model of the kit's clock gate

module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
MODEL
fi

echo "building the solver testbench in ${build}"
verilator --binary --timing -j 4 -Wno-fatal -Wno-DECLFILENAME \
  --top-module tb_ldl_solver --Mdir "${build}/obj" -o tb_ldl_solver \
  "${cells}" \
  "${root}/rtl/clock_gate.sv" \
  "${root}/rtl/models/fakeram7_128x64.sv" \
  "${root}/rtl/sram_128x64.sv" \
  "${root}/rtl/ldl_multiplier.sv" \
  "${root}/rtl/ldl_shifter.sv" \
  "${root}/rtl/ldl_divider.sv" \
  "${root}/rtl/ldl_engine.sv" \
  "${root}/rtl/ldl_sequencer.sv" \
  "${root}/rtl/ldl_solver.sv" \
  "${root}/tests/solver/tb_ldl_solver.sv" > "${build}/build.log" 2>&1 || {
    tail -40 "${build}/build.log"
    echo "build failed"
    exit 1
  }

echo "running the cases in ${cases}"
log="${build}/run.log"
status=0
"${build}/obj/tb_ldl_solver" +cases="${cases}" | tee "${log}" || status=$?

# Pass only on a clean exit with a closing count and no failures
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "${log}" | tail -1 || true)"
if [ "${status}" -ne 0 ] || [ -z "${summary}" ] || [ "${summary##*, }" != "0 failed" ]; then
  echo "solver testbench failed"
  exit 1
fi
echo "solver testbench passed"
