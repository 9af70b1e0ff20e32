# Functional ECO on the kit update's closure

FUNCTIONAL := build/eco2
FUNCTIONAL_START := $(KIT_UPDATE)/final/$(DESIGN).odb
FUNCTIONAL_SOURCES := $(FUNCTIONAL)/src
FUNCTIONAL_DESIGN := $(FUNCTIONAL)/design.json
FUNCTIONAL_ENV = FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(FUNCTIONAL)
FUNCTIONAL_FLOW_HOME := $(KIT_UPDATE)/eco/flow_home
FUNCTIONAL_PATCHES ?= eco/rtl.patch eco/tb.patch
FUNCTIONAL_RUNS := +test=cmd_error
FUNCTIONAL_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" \
  | sed 's|rtl/|$(FUNCTIONAL_SOURCES)/rtl/|g')

.PHONY: functional-sources functional-synth functional functional-before functional-after functional-image

functional: $(FUNCTIONAL)/functional.rpt $(FUNCTIONAL)/final/$(DESIGN).gds $(FUNCTIONAL)/paths/done
	@cat $(FUNCTIONAL)/functional.rpt

# Inputs of each step. A step runs again when the content of its inputs
# changes, since its hash file is rewritten only then.
functional_setup := eco/common.tcl $(FLOW_SETUP) $(KIT_UPDATE)/eco/kit.sha256
functional_sources_inputs := $(FUNCTIONAL_PATCHES) eco/functional.mk design.json $(DESIGN_FILES) $(wildcard tb/*)
functional_synth_inputs := $(functional_sources_inputs) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) \
  $(KIT_UPDATE)/eco/kit.sha256
functional_before_inputs := eco/time.tcl $(functional_setup) $(FUNCTIONAL_START)
functional_swap_inputs := eco/swap.tcl $(functional_setup) $(FUNCTIONAL_START)
functional_patch_inputs := eco/patch.tcl $(functional_setup) $(FUNCTIONAL)/swap/$(DESIGN).odb build/scan/chains.tsv
functional_repair_inputs := eco/repair.tcl $(functional_setup) $(FUNCTIONAL)/patch/$(DESIGN).odb
functional_final_inputs := eco/route.tcl $(functional_setup) $(FUNCTIONAL)/repair/$(DESIGN).odb \
  $(FUNCTIONAL)/swap/start_cells.txt $(FUNCTIONAL)/swap/start_pins.txt $(FUNCTIONAL)/patch/clock_leaves.txt
functional_gds_inputs := flow/gds.py $(KIT_UPDATE)/eco/kit.sha256 $(FUNCTIONAL)/final/$(DESIGN).def
functional_after_inputs := eco/time.tcl $(functional_setup) $(FUNCTIONAL)/final/$(DESIGN).odb
functional_reports := $(foreach step,before after,$(foreach run,$(subst :,_,$(KIT_UPDATE_RUNS)),$(FUNCTIONAL)/$(step)/$(run).rpt))
functional_record_inputs := eco/record.tcl $(KIT_UPDATE)/eco/kit.sha256 $(KIT_UPDATE)/final/$(DESIGN).def \
  $(FUNCTIONAL)/final/$(DESIGN).def $(functional_reports)

define functional_hash
$(FUNCTIONAL)/hash/$(1).sha256: $$(functional_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(functional_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "functional $(1): inputs changed"; fi
endef
$(foreach step,sources synth before swap patch repair final gds after record,$(eval $(call functional_hash,$(step))))

# Run one step into its folder, show its progress lines, and the end of its
# log if it fails
functional_run = @echo "== functional $(1)"; \
  mkdir -p $(FUNCTIONAL)/$(1); \
  start=$$(date +%s); \
  if ! timeout $(KIT_UPDATE_TIMEOUT) env $(FUNCTIONAL_ENV) $(2) > $(FUNCTIONAL)/$(1)/$(1).log 2>&1; then \
    tail -30 $(FUNCTIONAL)/$(1)/$(1).log; echo "functional $(1): FAIL, see $(FUNCTIONAL)/$(1)/$(1).log"; exit 1; fi; \
  grep -E '^(banned|swap|patch|repair|route|router|supplies|macros|time|record):' $(FUNCTIONAL)/$(1)/$(1).log; \
  echo "functional $(1): done in $$(( $$(date +%s) - start )) s"

# Time a database at each corner and mode, one session each: STEP DATABASE
functional_time = @mkdir -p $(FUNCTIONAL)/$(1); \
  for run in $(KIT_UPDATE_RUNS); do \
    corner=$${run%%:*}; mode=$${run\#\#*:}; \
    echo "== functional $(1) $$corner $$mode"; \
    if ! ECO_CORNER=$$corner ECO_MODE=$$mode ECO_DATABASE=$(2) ECO_REPORT=$(FUNCTIONAL)/$(1)/$${corner}_$$mode.rpt \
        timeout $(KIT_UPDATE_TIMEOUT) env $(FUNCTIONAL_ENV) $(LAYOUT) eco/time.tcl > $(FUNCTIONAL)/$(1)/$${corner}_$$mode.log 2>&1; then \
      tail -30 $(FUNCTIONAL)/$(1)/$${corner}_$$mode.log; echo "functional $(1): FAIL, see $(FUNCTIONAL)/$(1)/$${corner}_$$mode.log"; exit 1; \
    fi; \
    grep -E '^(banned_instances|setup_worst_ps|setup_tns_ps|hold_worst_ps|hold_tns_ps) ' $(FUNCTIONAL)/$(1)/$${corner}_$$mode.rpt | tr -s ' ' | paste -sd ' '; \
  done; \
  touch $@

# Patched copies of the RTL and the testbench, and the design file that
# names them. The frozen rtl/ and tb/ stay as they are.
functional-sources: $(FUNCTIONAL_SOURCES)/done
$(FUNCTIONAL_SOURCES)/done: $(FUNCTIONAL)/hash/sources.sha256
	@echo "== functional sources"
	@rm -rf $(FUNCTIONAL_SOURCES) $(FUNCTIONAL_SOURCES).new
	@mkdir -p $(FUNCTIONAL_SOURCES).new
	@cp -r rtl tb $(FUNCTIONAL_SOURCES).new/
	@for patch in $(FUNCTIONAL_PATCHES); do \
	  [ -s $$patch ] || { echo "functional sources: FAIL, $$patch is missing or empty"; exit 1; }; \
	  echo "functional sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(FUNCTIONAL_SOURCES).new < $$patch \
	    || { echo "functional sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c "import json, sys; design = json.load(open('design.json')); \
	  design['files'] = [name.replace('rtl/', '$(FUNCTIONAL_SOURCES)/rtl/', 1) for name in design['files']]; \
	  design['bench']['files'] = [name.replace('tb/', '$(FUNCTIONAL_SOURCES)/tb/', 1) for name in design['bench']['files']]; \
	  design['bench']['plusargs'] += '$(FUNCTIONAL_RUNS)'.split(','); \
	  json.dump(design, open('$(FUNCTIONAL_DESIGN)', 'w'), indent=2); print('functional sources: wrote $(FUNCTIONAL_DESIGN)')"
	@mv $(FUNCTIONAL_SOURCES).new $(FUNCTIONAL_SOURCES)
	@touch $@
$(FUNCTIONAL_DESIGN): $(FUNCTIONAL_SOURCES)/done

# Synthesis of the patched RTL with the kit copy, the reference of the ECO
functional-synth: $(FUNCTIONAL)/synth/$(DESIGN).v
$(FUNCTIONAL)/synth/$(DESIGN).v: $(FUNCTIONAL)/hash/synth.sha256 $(FUNCTIONAL_SOURCES)/done
	@mkdir -p $(FUNCTIONAL_FLOW_HOME)/platforms
	@ln -sfn $(abspath $(KIT_UPDATE_KIT)) $(FUNCTIONAL_FLOW_HOME)/platforms/asap7
	$(call functional_run,synth,FLOW_HOME=$(abspath $(FUNCTIONAL_FLOW_HOME)) $(SYNTHESIZE) $(FUNCTIONAL)/synth \
	  constraints/flow.sdc $(FUNCTIONAL_RTL))

# Timing of the kit update's closure under the kit copy
functional-before: $(FUNCTIONAL)/before/done
$(FUNCTIONAL)/before/done: $(FUNCTIONAL)/hash/before.sha256
	$(call functional_time,before,$(FUNCTIONAL_START))
$(filter $(FUNCTIONAL)/before/%,$(functional_reports)): $(FUNCTIONAL)/before/done

# Fill taken out and the start noted, with the kit update's guards
$(FUNCTIONAL)/swap/$(DESIGN).odb: $(FUNCTIONAL)/hash/swap.sha256
	$(call functional_run,swap,ECO_START=$(FUNCTIONAL_START) $(LAYOUT) eco/swap.tcl)
$(FUNCTIONAL)/swap/start_cells.txt $(FUNCTIONAL)/swap/start_pins.txt: $(FUNCTIONAL)/swap/$(DESIGN).odb

# The patch written into the routed netlist, new cells beside their loads
$(FUNCTIONAL)/patch/$(DESIGN).odb: $(FUNCTIONAL)/hash/patch.sha256
	$(call functional_run,patch,ECO_CHAINS=build/scan/chains.tsv $(LAYOUT) eco/patch.tcl)
$(FUNCTIONAL)/patch/clock_leaves.txt $(FUNCTIONAL)/patch/chains.tsv: $(FUNCTIONAL)/patch/$(DESIGN).odb

# Slew, load, setup and hold at SS and FF, with the clock trees held
$(FUNCTIONAL)/repair/$(DESIGN).odb: $(FUNCTIONAL)/hash/repair.sha256
	$(call functional_run,repair,ECO_EDIT_STAGE=patch $(LAYOUT) eco/repair.tcl)

# Legalization with the other cells locked, routing of the changed nets,
# antennas and fill
$(FUNCTIONAL)/final/$(DESIGN).odb: $(FUNCTIONAL)/hash/final.sha256
	$(call functional_run,final,$(LAYOUT) eco/route.tcl)
$(FUNCTIONAL)/final/$(DESIGN).def: $(FUNCTIONAL)/final/$(DESIGN).odb

# GDS with the cells of the kit copy
$(FUNCTIONAL)/final/$(DESIGN).gds: $(FUNCTIONAL)/hash/gds.sha256
	@mkdir -p $(FUNCTIONAL_FLOW_HOME)/platforms
	@ln -sfn $(abspath $(KIT_UPDATE_KIT)) $(FUNCTIONAL_FLOW_HOME)/platforms/asap7
	$(call functional_run,gds,FLOW_HOME=$(abspath $(FUNCTIONAL_FLOW_HOME)) \
	  $(KLAYOUT_PYTHON) flow/gds.py $(FUNCTIONAL)/final/$(DESIGN).def $@)

# Timing of the result, as before
functional-after: $(FUNCTIONAL)/after/done
$(FUNCTIONAL)/after/done: $(FUNCTIONAL)/hash/after.sha256
	$(call functional_time,after,$(FUNCTIONAL)/final/$(DESIGN).odb)
$(filter $(FUNCTIONAL)/after/%,$(functional_reports)): $(FUNCTIONAL)/after/done

# Changed instances and the timing before and after
$(FUNCTIONAL)/functional.rpt: $(FUNCTIONAL)/hash/record.sha256
	$(call functional_run,record,$(TCLSH) eco/record.tcl $(KIT_UPDATE)/final/$(DESIGN).def \
	  $(FUNCTIONAL)/final/$(DESIGN).def $(KIT_UPDATE_KIT)/banned_cells.txt $(FUNCTIONAL) $@ "functional ECO")

# Picture of the added cells, highlighted among the others
functional-image: $(FUNCTIONAL)/image/added.png
$(FUNCTIONAL)/image/added.png: eco/image.tcl $(FUNCTIONAL)/final/$(DESIGN).def $(FUNCTIONAL)/patch/added.txt
	@mkdir -p $(@D)
	FLOW_HOME=$(abspath $(FUNCTIONAL_FLOW_HOME)) IMAGE_DEF=$(FUNCTIONAL)/final/$(DESIGN).def \
	  IMAGE_ADDED=$(FUNCTIONAL)/patch/added.txt IMAGE_PNG=$(@D)/full.png \
	  timeout 300 openroad -no_init -gui eco/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	@grep '^image:' $(@D)/image.log
	convert $(@D)/full.png -colors 16 $@

# Worst setup path at SS and hold path at FF through each added cell
functional_paths_inputs := eco/paths.tcl $(functional_setup) $(FUNCTIONAL)/final/$(DESIGN).odb $(FUNCTIONAL)/patch/added.txt
$(eval $(call functional_hash,paths))
$(FUNCTIONAL)/paths/done: $(FUNCTIONAL)/hash/paths.sha256
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  echo "== functional paths $$corner"; \
	  if ! ECO_CORNER=$$corner ECO_REPORT=$(@D)/$$corner.rpt ECO_DATABASE=$(FUNCTIONAL)/final/$(DESIGN).odb \
	      ECO_ADDED=$(FUNCTIONAL)/patch/added.txt timeout $(KIT_UPDATE_TIMEOUT) env $(FUNCTIONAL_ENV) \
	      $(LAYOUT) eco/paths.tcl > $(@D)/$$corner.log 2>&1; then \
	    tail -20 $(@D)/$$corner.log; echo "functional paths: FAIL, see $(@D)/$$corner.log"; exit 1; fi; \
	done
	@echo "functional paths: worst setup through the added cells at SS, worst hold at FF (ps)"
	@sed -n 2p $(@D)/SS.rpt
	@sed -n '/^hold/{n;p}' $(@D)/FF.rpt
	@touch $@
