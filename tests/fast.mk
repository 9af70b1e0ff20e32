# Checks of the fast grade

FAST_STAGE := $(FAST:build/%=%)
FAST_CHECKS := $(CHECKS)/fast
FAST_VIEWS := $(HANDOFF)/views/fast
FAST_HANDOFF := $(HANDOFF)/fast
FAST_VIEW_VARIANT := fast
FAST_EQUIV_ENV := EQUIV_DESIGN=$(FAST_DESIGN) EQUIV_STAGES=$(FAST)/synth/stages
FAST_PLACE_CHAINS := $(FAST)/scan/chains.tsv
FAST_FINAL_CHAINS := $(FAST)/cts/chains.tsv
FAST_HANDOFF_REFERENCE := $(SPARE_HANDOFF)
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
# packets, at the grade's clock (bench_status_fault in tests/queue.mk)
FAST_FAULT := build/fast_fault
.PHONY: fast-bench-status-fault
$(eval $(call bench_status_fault,fast,FAST,0.8138))
