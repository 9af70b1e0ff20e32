# Testbench of the functional ECO on release 1.0's RTL

FUNCTIONAL_FAULT := build/functional_fault
FUNCTIONAL_FAULT_TIMEOUT := 300

.PHONY: functional-bench-fault

# Run one bench run on the frozen RTL: RUN EXPECTED_LINE WHAT. It passes only
# when the run fails and its first failure is the expected one.
define functional_fault_run
@echo "== functional-bench-fault: $(1) on release 1.0"
@timeout $(FUNCTIONAL_FAULT_TIMEOUT) $(FUNCTIONAL_FAULT)/obj/bench +test=$(1) +period_ns=1 > $(FUNCTIONAL_FAULT)/$(1).log 2>&1; \
status=$$?; \
grep -E '^BENCH (PASS|FAIL)' $(FUNCTIONAL_FAULT)/$(1).log | head -2; \
if grep -qx 'BENCH PASS' $(FUNCTIONAL_FAULT)/$(1).log; then \
  echo "functional-bench-fault: FAIL, $(1) passed on release 1.0"; exit 1; fi; \
if [ $$status -ne 0 ]; then \
  tail -5 $(FUNCTIONAL_FAULT)/$(1).log; echo "functional-bench-fault: FAIL, $(1) ended with exit $$status"; exit 1; fi; \
if ! grep -m1 '^BENCH FAIL: ' $(FUNCTIONAL_FAULT)/$(1).log | grep -qE '$(2)'; then \
  echo "functional-bench-fault: FAIL, $(1) failed for another reason"; exit 1; fi; \
echo "functional-bench-fault: $(1) PASS, the run caught $(3)"
endef

# Build the patched testbench against the frozen RTL with the sign-off
# command's simulator, then run meet and cmd_error. Each must fail with its
# own message: meet on the reply order, cmd_error on the CMD_ERROR data word.
functional-bench-fault: $(FUNCTIONAL_SOURCES)/done
	@rm -rf $(FUNCTIONAL_FAULT)
	@mkdir -p $(FUNCTIONAL_FAULT)
	@echo "== functional-bench-fault: building $(FUNCTIONAL_SOURCES)/tb/feldspar_dpd_tb.sv with the frozen rtl/"
	@start=$$(date +%s); \
	if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module feldspar_dpd_tb -Mdir $(FUNCTIONAL_FAULT)/obj -o bench \
	    tb/cell_models.sv $(MACRO_MODELS) $(RTL_FILES) $(FUNCTIONAL_SOURCES)/tb/feldspar_dpd_tb.sv \
	    > $(FUNCTIONAL_FAULT)/build.log 2>&1; then \
	  grep -E '%Error' $(FUNCTIONAL_FAULT)/build.log | head -20; \
	  echo "functional-bench-fault: FAIL, the testbench does not build, see $(FUNCTIONAL_FAULT)/build.log"; exit 1; \
	fi; \
	echo "functional-bench-fault: built in $$(( $$(date +%s) - start )) s"
	$(call functional_fault_run,meet,^BENCH FAIL: reply order: ,the reply that left out of command order)
	$(call functional_fault_run,cmd_error,^BENCH FAIL: CMD_ERROR data word ,the data word with bits [21:16] cleared)
	@echo "functional-bench-fault: PASS, release 1.0 fails both runs, each on its own difference"
