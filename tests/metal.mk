# Fault runs of release 1.4's testbench

# Testbench of the metal change on the base's RTL
METAL_FAULT := build/metal_fault
METAL_FAULT_TIMEOUT := 300

# The base's RTL instantiates the revision tie cells, which the testbench's
# own cell models do not hold, so the kit's models of its simple cells are
# read from the installed platform.
METAL_FAULT_CELLS := $(INSTALLED_PLATFORM)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

.PHONY: metal-bench-fault

# Build the metal copy's testbench against the base's RTL with the sign-off
# command's simulator, then run state_wait. It must fail on the STATE that a
# waiting REG_READ returned from the cycle after its argument beat, ahead of
# the ID check at the end of the run.
metal-bench-fault: $(METAL_SOURCES_DONE) $(SPARE_SOURCES_DONE)
	@rm -rf $(METAL_FAULT)
	@mkdir -p $(METAL_FAULT)
	@[ -n "$(SPARE_RTL)" ] && [ -z "$(filter-out $(SPARE_SOURCES)/rtl/%,$(SPARE_RTL))" ] \
	  || { echo "metal-bench-fault: FAIL, the RTL list does not name the base's copy $(SPARE_SOURCES)/rtl"; exit 1; }
	@echo "== metal-bench-fault: building $(METAL_SOURCES)/tb/feldspar_dpd_tb.sv with $(SPARE_SOURCES)/rtl"
	@start=$$(date +%s); \
	if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module feldspar_dpd_tb -Mdir $(METAL_FAULT)/obj -o bench \
	    tb/cell_models.sv $(METAL_FAULT_CELLS) $(MACRO_MODELS) $(SPARE_RTL) $(METAL_SOURCES)/tb/feldspar_dpd_tb.sv \
	    > $(METAL_FAULT)/build.log 2>&1; then \
	  grep -E '%Error' $(METAL_FAULT)/build.log | head -20; \
	  echo "metal-bench-fault: FAIL, the testbench does not build, see $(METAL_FAULT)/build.log"; exit 1; \
	fi; \
	echo "metal-bench-fault: built in $$(( $$(date +%s) - start )) s"
	@echo "== metal-bench-fault: state_wait on the spare-cell base"
	@timeout $(METAL_FAULT_TIMEOUT) $(METAL_FAULT)/obj/bench +test=state_wait +period_ns=1 > $(METAL_FAULT)/state_wait.log 2>&1; \
	status=$$?; \
	grep -E '^BENCH (PASS|FAIL)' $(METAL_FAULT)/state_wait.log | head -2; \
	if grep -qx 'BENCH PASS' $(METAL_FAULT)/state_wait.log; then \
	  echo "metal-bench-fault: FAIL, state_wait passed on the base"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $(METAL_FAULT)/state_wait.log; echo "metal-bench-fault: FAIL, state_wait ended with exit $$status"; exit 1; fi; \
	if ! grep -m1 '^BENCH FAIL: ' $(METAL_FAULT)/state_wait.log | grep -qE '^BENCH FAIL: stale STATE in a waiting REG_READ, '; then \
	  echo "metal-bench-fault: FAIL, state_wait failed for another reason"; exit 1; fi; \
	echo "metal-bench-fault: PASS, state_wait caught the waiting REG_READ that returned STATE from its argument beat"

# The same build, with state_wait run on past its first failure: the second
# part of the run, behind a REVERT and with fb_live and dropped, must fail
# on the base in each of the nine waits in which STATE changes, and on
# nothing but those, the first part's stale replies and the base's ID
METAL_WAIT_STALE := BENCH FAIL: stale STATE in a waiting REG_READ behind a
METAL_WAIT_KNOWN := BENCH FAIL: (stale STATE in a waiting REG_READ, |REG_READ of ID behind a COMMIT reads fd500001, )
.PHONY: metal-bench-wait-fault
metal-bench-wait-fault: metal-bench-fault
	@echo "== metal-bench-wait-fault: state_wait on the spare-cell base, run on past its first failure"
	@timeout $(METAL_FAULT_TIMEOUT) $(METAL_FAULT)/obj/bench +test=state_wait +period_ns=1 +max_errors=60 \
	  > $(METAL_FAULT)/state_wait_all.log 2>&1; \
	status=$$?; \
	if grep -qx 'BENCH PASS' $(METAL_FAULT)/state_wait_all.log; then \
	  echo "metal-bench-wait-fault: FAIL, state_wait passed on the base"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $(METAL_FAULT)/state_wait_all.log; echo "metal-bench-wait-fault: FAIL, state_wait ended with exit $$status"; exit 1; fi; \
	stale=$$(grep -c '^$(METAL_WAIT_STALE) ' $(METAL_FAULT)/state_wait_all.log); \
	other=$$(grep '^BENCH FAIL: ' $(METAL_FAULT)/state_wait_all.log | grep -v '^$(METAL_WAIT_STALE) ' | grep -vcE '^$(METAL_WAIT_KNOWN)'); \
	grep '^$(METAL_WAIT_STALE) ' $(METAL_FAULT)/state_wait_all.log | cut -d: -f2 | cut -c1-80; \
	if [ $$stale -ne 9 ] || [ $$other -ne 0 ]; then \
	  echo "metal-bench-wait-fault: FAIL, $$stale stale replies behind a REVERT or with fb_live or dropped, and $$other other failures, where 9 and 0 are due"; exit 1; fi; \
	echo "metal-bench-wait-fault: PASS, state_wait caught the nine waiting REG_READs behind a REVERT and with fb_live that returned STATE from their argument beat"
