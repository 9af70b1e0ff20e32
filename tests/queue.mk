# Checks of the status queue repair

QUEUE_STAGE := $(QUEUE:build/%=%)
QUEUE_CHECKS := $(CHECKS)/queue
QUEUE_VIEWS := $(HANDOFF)/views/queue
QUEUE_HANDOFF := $(HANDOFF)/queue
QUEUE_VIEW_VARIANT := queue
QUEUE_EQUIV_ENV := EQUIV_DESIGN=$(QUEUE_DESIGN) EQUIV_STAGES=$(QUEUE)/synth/stages
QUEUE_PLACE_CHAINS := $(QUEUE)/scan/chains.tsv
QUEUE_FINAL_CHAINS := $(QUEUE)/cts/chains.tsv
QUEUE_HANDOFF_REFERENCE := $(SPARE_HANDOFF)
QUEUE_HANDOFF_MODE :=

$(eval $(call derivative_checks,queue,QUEUE))

# The views read the level's own settings
$(QUEUE_VIEWS)/inputs.sha256: flow/queue.tcl

.PHONY: check-spares-queue handoff-queue-spares revision-read-queue

# The chains are restitched in the tree stage
$(QUEUE_FINAL_CHAINS): $(QUEUE)/cts/$(DESIGN).odb

# Distance from every register to the nearest spare of each kind, and an
# island in every unit
check-spares-queue: $(QUEUE)/final/$(DESIGN).def $(QUEUE_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(QUEUE_CHECKS)
	@$(call check_spares,$<,$(QUEUE_FINAL_CHAINS)) > $(QUEUE_CHECKS)/spares.log 2>&1; status=$$?; \
	  cat $(QUEUE_CHECKS)/spares.log; [ $$status -eq 0 ]

# Spare map, a hand-off view
handoff-queue-spares: $(QUEUE_HANDOFF)/$(DESIGN)_spares.tsv
$(QUEUE_HANDOFF)/$(DESIGN)_spares.tsv: $(QUEUE_HANDOFF)/done $(QUEUE)/final/$(DESIGN).def $(QUEUE_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(QUEUE_CHECKS)
	@$(call check_spares,$(QUEUE)/final/$(DESIGN).def,$(QUEUE_FINAL_CHAINS)) --map $@.new > $(QUEUE_CHECKS)/map.log 2>&1 \
	  || { cat $(QUEUE_CHECKS)/map.log; rm -f $@.new; echo "spare map: FAIL, the spare check failed"; exit 1; }
	@mv $@.new $@
	@tail -2 $(QUEUE_CHECKS)/map.log | head -1

# The level's hand-off: the views and the spare map
handoff-queue: handoff-queue-spares

# ID read of the final netlist, revision 0x02
revision-read-queue: $(CHECKS)/netlist/$(QUEUE_STAGE)/final.v $(REVISION_TB) scripts/liberty_models.py
	$(call revision_read,$<,FD500002,$(REVISION_READ)/queue)

# The testbench of a level with six status places, built on release 1.4's
# RTL, whose status queue holds four packets: NAME PREFIX PERIOD_NS. Its runs
# of rejected beats must fail there, each on its own loss: in cmd_error the
# update's status of each of the three runs, first that of the eight beats
# from T - 11, and in state_wait the UPDATE_FAIL 8 of the run from T - 30,
# ahead of every other check of that run. PREFIX_FAULT is the build folder.
STATUS_FAULT_TIMEOUT := 300
STATUS_FAULT_RUNS := eight single beats from T - 11|five single beats from T - 9|single beats behind a REVERT's SET_DONE
define bench_status_fault
$(1)-bench-status-fault: $$($(2)_SOURCES_DONE) $$(METAL_SOURCES_DONE)
	@rm -rf $$($(2)_FAULT)
	@mkdir -p $$($(2)_FAULT)
	@[ -n "$$(METAL_RTL)" ] && [ -z "$$(filter-out $$(METAL_SOURCES)/rtl/%,$$(METAL_RTL))" ] \
	  || { echo "$(1)-bench-status-fault: FAIL, the RTL list does not name release 1.4's copy $$(METAL_SOURCES)/rtl"; exit 1; }
	@grep -q 'localparam int PLACES' $$(METAL_SOURCES)/rtl/stream_tx.sv \
	  && { echo "$(1)-bench-status-fault: FAIL, release 1.4's copy already holds the six-place queue"; exit 1; } || true
	@echo "== $(1)-bench-status-fault: building $$($(2)_SOURCES)/tb/feldspar_dpd_tb.sv with $$(METAL_SOURCES)/rtl"
	@start=$$$$(date +%s); \
	if ! verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	    -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module feldspar_dpd_tb -Mdir $$($(2)_FAULT)/obj -o bench \
	    tb/cell_models.sv $$(METAL_FAULT_CELLS) $$(MACRO_MODELS) $$(METAL_RTL) $$($(2)_SOURCES)/tb/feldspar_dpd_tb.sv \
	    > $$($(2)_FAULT)/build.log 2>&1; then \
	  grep -E '%Error' $$($(2)_FAULT)/build.log | head -20; \
	  echo "$(1)-bench-status-fault: FAIL, the testbench does not build, see $$($(2)_FAULT)/build.log"; exit 1; \
	fi; \
	echo "$(1)-bench-status-fault: built in $$$$(( $$$$(date +%s) - start )) s"
	@echo "== $(1)-bench-status-fault: cmd_error on release 1.4's RTL at $(3) ns, run on past its first failure"
	@timeout $$(STATUS_FAULT_TIMEOUT) $$($(2)_FAULT)/obj/bench +test=cmd_error +period_ns=$(3) +max_errors=60 \
	  > $$($(2)_FAULT)/cmd_error.log 2>&1; \
	status=$$$$?; \
	if grep -qx 'BENCH PASS' $$($(2)_FAULT)/cmd_error.log; then \
	  echo "$(1)-bench-status-fault: FAIL, cmd_error passed on release 1.4's RTL"; exit 1; fi; \
	if [ $$$$status -ne 0 ]; then \
	  tail -5 $$($(2)_FAULT)/cmd_error.log; echo "$(1)-bench-status-fault: FAIL, cmd_error ended with exit $$$$status"; exit 1; fi; \
	grep -m1 '^BENCH FAIL: ' $$($(2)_FAULT)/cmd_error.log | cut -c1-120; \
	if ! grep -m1 '^BENCH FAIL: ' $$($(2)_FAULT)/cmd_error.log | grep -qF 'BENCH FAIL: no status from eight single beats from T - 11, UPDATE_FAIL 8 within'; then \
	  echo "$(1)-bench-status-fault: FAIL, cmd_error failed first for another reason"; exit 1; fi; \
	runs=$$$$(grep '^BENCH FAIL: ' $$($(2)_FAULT)/cmd_error.log | grep -oE "$$(STATUS_FAULT_RUNS)" | sort -u | wc -l); \
	if [ $$$$runs -ne 3 ]; then \
	  echo "$(1)-bench-status-fault: FAIL, $$$$runs of the three runs of rejected beats lost a status, where 3 are due"; exit 1; fi; \
	echo "$(1)-bench-status-fault: cmd_error caught a lost status in each of its three runs of rejected beats"
	@echo "== $(1)-bench-status-fault: state_wait on release 1.4's RTL at $(3) ns"
	@timeout $$(STATUS_FAULT_TIMEOUT) $$($(2)_FAULT)/obj/bench +test=state_wait +period_ns=$(3) > $$($(2)_FAULT)/state_wait.log 2>&1; \
	status=$$$$?; \
	if grep -qx 'BENCH PASS' $$($(2)_FAULT)/state_wait.log; then \
	  echo "$(1)-bench-status-fault: FAIL, state_wait passed on release 1.4's RTL"; exit 1; fi; \
	if [ $$$$status -ne 0 ]; then \
	  tail -5 $$($(2)_FAULT)/state_wait.log; echo "$(1)-bench-status-fault: FAIL, state_wait ended with exit $$$$status"; exit 1; fi; \
	grep -m1 '^BENCH FAIL: ' $$($(2)_FAULT)/state_wait.log | cut -c1-120; \
	if ! grep -m1 '^BENCH FAIL: ' $$($(2)_FAULT)/state_wait.log | grep -qE '^BENCH FAIL: UPDATE_FAIL 8 due at edge [0-9]+ did not leave: the status queue dropped it'; then \
	  echo "$(1)-bench-status-fault: FAIL, state_wait failed for another reason"; exit 1; fi; \
	echo "$(1)-bench-status-fault: PASS, the testbench loses a status on release 1.4's queue of four in every run of rejected beats"
endef

# Testbench of the level on release 1.4's RTL at 1.0 GHz
QUEUE_FAULT := build/queue_fault
.PHONY: queue-bench-status-fault
$(eval $(call bench_status_fault,queue,QUEUE,1.0))
