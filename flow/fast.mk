# Fast grade: release 1.4's function closed at 1.2288 GHz

FAST := build/fast
FAST_KIT := $(KIT_UPDATE_KIT)
FAST_ENV = FLOW_BUILD=$(FAST) FLOW_PLATFORM=$(FAST_KIT) FLOW_VARIANT=fast \
  FLOW_BANNED=$(FAST_KIT)/banned_cells.txt
FAST_CONSTRAINTS := $(wildcard constraints/fast/*.sdc)
FAST_FLOW_SDC := constraints/fast/flow.sdc
FAST_SETUP := $(SPARE_SETUP) flow/fast.tcl $(FAST_CONSTRAINTS)
FAST_SOURCES := $(FAST)/src
FAST_SOURCES_DONE := $(FAST_SOURCES)/done
FAST_DESIGN := $(FAST)/design.json
FAST_PATCHES := eco/status.patch eco/tb_fast.patch eco/tb_status.patch
FAST_SOURCES_INPUTS := $(FAST_PATCHES) flow/fast.mk $(FAST_CONSTRAINTS) $(metal_sources_inputs)
FAST_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FAST_DESIGN)'))['files']))")

$(FAST)/hash/sources.sha256: $(FAST_SOURCES_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FAST_SOURCES_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "fast sources: inputs changed"; fi

# Copies of release 1.4's RTL and testbench, with the grade's patches on
# top: the status queue of six packets, the testbench's clocks and pacing,
# and its runs of rejected beats. The design file names them and the grade's
# clocks and constraints. The trial placement takes FAST_PATCHES empty, since it runs
# no testbench.
fast-sources: $(FAST_SOURCES_DONE)
$(FAST_SOURCES_DONE): $(FAST)/hash/sources.sha256 $(METAL_SOURCES_DONE)
	@echo "== fast sources"
	@rm -rf $(FAST_SOURCES) $(FAST_SOURCES).new
	@mkdir -p $(FAST_SOURCES).new
	@cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(FAST_SOURCES).new/
	@for patch in $(FAST_PATCHES); do \
	  [ -s $$patch ] || { echo "fast sources: FAIL, $$patch is missing or empty"; exit 1; }; \
	  echo "fast sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(FAST_SOURCES).new < $$patch \
	    || { echo "fast sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c "import json; design = json.load(open('$(METAL_DESIGN)')); \
	  design['files'] = [name.replace('$(METAL_SOURCES)/', '$(FAST_SOURCES)/', 1) for name in design['files']]; \
	  design['bench']['files'] = [name.replace('$(METAL_SOURCES)/', '$(FAST_SOURCES)/', 1) for name in design['bench']['files']]; \
	  periods = {'clk': 0.8138, 'fb_clk': 6.51}; \
	  [clock.update(period_ns=periods[clock['port']], target_ns=periods[clock['port']]) for clock in design['clocks']]; \
	  design['flow']['sdc'] = ['constraints/fast/func.sdc']; \
	  json.dump(design, open('$(FAST_DESIGN)', 'w'), indent=2); print('fast sources: wrote $(FAST_DESIGN)')"
	@mv $(FAST_SOURCES).new $(FAST_SOURCES)
	@touch $@
$(FAST_DESIGN): $(FAST_SOURCES_DONE)

.PHONY: fast-sources

$(eval $(call derivative_flow,fast,FAST))

# Paths over budget by unit, at placement and after the tree stage's
# repair, in the functional mode's view
.PHONY: fast-trial
fast-trial: $(FAST)/trial/place_paths.rpt $(FAST)/trial/cts_paths.rpt
$(FAST)/trial/%_paths.rpt: flow/trial_paths.tcl $(FAST)/%/$(DESIGN).odb
	@mkdir -p $(@D)
	@echo "== fast trial $*"
	@env $(FAST_ENV) TRIAL_STAGE=$* timeout 900 $(LAYOUT) flow/trial_paths.tcl > $(FAST)/trial/$*.log 2>&1 \
	  || { tail -20 $(FAST)/trial/$*.log; echo "fast trial $*: FAIL, see $(FAST)/trial/$*.log"; exit 1; }
	@sed -n '3,/^$$/p' $@
