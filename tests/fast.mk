# Checks of the fast grade

FAST_STAGE := $(FAST:build/%=%)
FAST_CHECKS := $(CHECKS)/fast
FAST_VIEWS := $(HANDOFF)/views/fast
FAST_HANDOFF := $(HANDOFF)/fast
FAST_VIEW_VARIANT := fast
FAST_EQUIV_ENV := EQUIV_DESIGN=$(FAST_DESIGN) EQUIV_STAGES=$(FAST)/synth/stages
FAST_PLACE_CHAINS := $(FAST)/scan/chains.tsv
FAST_FINAL_CHAINS := $(FAST)/cts/chains.tsv
FAST_HANDOFF_REFERENCE := $(METAL_HANDOFF)
FAST_HANDOFF_MODE :=

$(eval $(call derivative_checks,fast,FAST))

# The views read the grade's own constraints and settings
$(FAST_VIEWS)/inputs.sha256: $(FAST_CONSTRAINTS) flow/fast.tcl

.PHONY: check-spares-fast handoff-fast-spares revision-read-fast

# The chains are restitched in the tree stage
$(FAST_FINAL_CHAINS): $(FAST)/cts/$(DESIGN).odb

# Distance from every register to the nearest spare of each kind, and an
# island in every unit
check-spares-fast: $(FAST)/final/$(DESIGN).def $(FAST_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(FAST_CHECKS)
	@$(call check_spares,$<,$(FAST_FINAL_CHAINS)) > $(FAST_CHECKS)/spares.log 2>&1; status=$$?; \
	  cat $(FAST_CHECKS)/spares.log; [ $$status -eq 0 ]

# Spare map, a hand-off view
handoff-fast-spares: $(FAST_HANDOFF)/$(DESIGN)_spares.tsv
$(FAST_HANDOFF)/$(DESIGN)_spares.tsv: $(FAST_HANDOFF)/done $(FAST)/final/$(DESIGN).def $(FAST_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(FAST_CHECKS)
	@$(call check_spares,$(FAST)/final/$(DESIGN).def,$(FAST_FINAL_CHAINS)) --map $@.new > $(FAST_CHECKS)/map.log 2>&1 \
	  || { cat $(FAST_CHECKS)/map.log; rm -f $@.new; echo "spare map: FAIL, the spare check failed"; exit 1; }
	@mv $@.new $@
	@tail -2 $(FAST_CHECKS)/map.log | head -1

# The grade's hand-off: the views and the spare map
handoff-fast: handoff-fast-spares

# ID read of the final netlist, revision 0x02
revision-read-fast: $(CHECKS)/netlist/$(FAST_STAGE)/final.v $(REVISION_TB) scripts/liberty_models.py
	$(call revision_read,$<,FD500002,$(REVISION_READ)/fast)

# The throughput goal stands in signoff/pending, which the release bars
# refuse, so the grade's command runs without them and ends open
FAST_SIGNOFF_FLAGS = $(filter-out --release,$(SIGNOFF_FLAGS))
FAST_SIGNOFF_OPEN := goals:bench_throughput_msps

# Testbench of the grade on release 1.4's RTL, whose status queue holds four
# packets. Its runs of rejected beats must fail there, each on its own loss:
# in cmd_error the update's status of each of the three runs, first that of
# the eight beats from T - 11, and in state_wait the UPDATE_FAIL 8 of the run
# from T - 30, ahead of every other check of that run.
FAST_FAULT := build/fast_fault
FAST_FAULT_TIMEOUT := 300
FAST_STATUS_RUNS := eight single beats from T - 11|five single beats from T - 9|single beats behind a REVERT's SET_DONE
.PHONY: fast-bench-status-fault
fast-bench-status-fault: $(FAST_SOURCES_DONE) $(METAL_SOURCES_DONE)
	@rm -rf $(FAST_FAULT)
	@mkdir -p $(FAST_FAULT)
	@[ -n "$(METAL_RTL)" ] && [ -z "$(filter-out $(METAL_SOURCES)/rtl/%,$(METAL_RTL))" ] \
	  || { echo "fast-bench-status-fault: FAIL, the RTL list does not name release 1.4's copy $(METAL_SOURCES)/rtl"; exit 1; }
	@grep -q 'localparam int PLACES' $(METAL_SOURCES)/rtl/stream_tx.sv \
	  && { echo "fast-bench-status-fault: FAIL, release 1.4's copy already holds the six-place queue"; exit 1; } || true
	@echo "== fast-bench-status-fault: building $(FAST_SOURCES)/tb/feldspar_dpd_tb.sv with $(METAL_SOURCES)/rtl"
	@start=$$(date +%s); \
	if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module feldspar_dpd_tb -Mdir $(FAST_FAULT)/obj -o bench \
	    tb/cell_models.sv $(METAL_FAULT_CELLS) $(MACRO_MODELS) $(METAL_RTL) $(FAST_SOURCES)/tb/feldspar_dpd_tb.sv \
	    > $(FAST_FAULT)/build.log 2>&1; then \
	  grep -E '%Error' $(FAST_FAULT)/build.log | head -20; \
	  echo "fast-bench-status-fault: FAIL, the testbench does not build, see $(FAST_FAULT)/build.log"; exit 1; \
	fi; \
	echo "fast-bench-status-fault: built in $$(( $$(date +%s) - start )) s"
	@echo "== fast-bench-status-fault: cmd_error on release 1.4's RTL, run on past its first failure"
	@timeout $(FAST_FAULT_TIMEOUT) $(FAST_FAULT)/obj/bench +test=cmd_error +period_ns=0.8138 +max_errors=60 \
	  > $(FAST_FAULT)/cmd_error.log 2>&1; \
	status=$$?; \
	if grep -qx 'BENCH PASS' $(FAST_FAULT)/cmd_error.log; then \
	  echo "fast-bench-status-fault: FAIL, cmd_error passed on release 1.4's RTL"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $(FAST_FAULT)/cmd_error.log; echo "fast-bench-status-fault: FAIL, cmd_error ended with exit $$status"; exit 1; fi; \
	grep -m1 '^BENCH FAIL: ' $(FAST_FAULT)/cmd_error.log | cut -c1-120; \
	if ! grep -m1 '^BENCH FAIL: ' $(FAST_FAULT)/cmd_error.log | grep -qF 'BENCH FAIL: no status from eight single beats from T - 11, UPDATE_FAIL 8 within'; then \
	  echo "fast-bench-status-fault: FAIL, cmd_error failed first for another reason"; exit 1; fi; \
	runs=$$(grep '^BENCH FAIL: ' $(FAST_FAULT)/cmd_error.log | grep -oE "$(FAST_STATUS_RUNS)" | sort -u | wc -l); \
	if [ $$runs -ne 3 ]; then \
	  echo "fast-bench-status-fault: FAIL, $$runs of the three runs of rejected beats lost a status, where 3 are due"; exit 1; fi; \
	echo "fast-bench-status-fault: cmd_error caught a lost status in each of its three runs of rejected beats"
	@echo "== fast-bench-status-fault: state_wait on release 1.4's RTL"
	@timeout $(FAST_FAULT_TIMEOUT) $(FAST_FAULT)/obj/bench +test=state_wait +period_ns=0.8138 > $(FAST_FAULT)/state_wait.log 2>&1; \
	status=$$?; \
	if grep -qx 'BENCH PASS' $(FAST_FAULT)/state_wait.log; then \
	  echo "fast-bench-status-fault: FAIL, state_wait passed on release 1.4's RTL"; exit 1; fi; \
	if [ $$status -ne 0 ]; then \
	  tail -5 $(FAST_FAULT)/state_wait.log; echo "fast-bench-status-fault: FAIL, state_wait ended with exit $$status"; exit 1; fi; \
	grep -m1 '^BENCH FAIL: ' $(FAST_FAULT)/state_wait.log | cut -c1-120; \
	if ! grep -m1 '^BENCH FAIL: ' $(FAST_FAULT)/state_wait.log | grep -qE '^BENCH FAIL: UPDATE_FAIL 8 due at edge [0-9]+ did not leave: the status queue dropped it'; then \
	  echo "fast-bench-status-fault: FAIL, state_wait failed for another reason"; exit 1; fi; \
	echo "fast-bench-status-fault: PASS, the grade's testbench loses a status on release 1.4's queue of four in every run of rejected beats"
