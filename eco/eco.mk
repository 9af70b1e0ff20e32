# Late kit update by ECO on the first closure

KIT_UPDATE := build/kit_update
KIT_UPDATE_KIT ?= $(KIT_UPDATE)/kit
KIT_UPDATE_START := build/final/$(DESIGN).odb
KIT_UPDATE_ENV = FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(KIT_UPDATE)
KIT_UPDATE_RUNS := SS:func SS:shift TT:func TT:shift FF:func FF:shift
KIT_UPDATE_TIMEOUT := 900
TCLSH ?= tclsh

.PHONY: kit-update kit-update-before kit-update-after kit-update-fault kit-update-equiv kit-update-synth

kit-update: $(KIT_UPDATE)/kit_update.rpt $(KIT_UPDATE)/final/$(DESIGN).gds
	@cat $(KIT_UPDATE)/kit_update.rpt

# Content of the kit copy. Its files are listed when the recipe runs, since
# the copy may not exist before the kit target has run.
$(KIT_UPDATE)/eco/kit.sha256: kit FORCE
	@mkdir -p $(@D)
	@cd $(KIT_UPDATE_KIT) && find . -type f | LC_ALL=C sort | xargs sha256sum > $(CURDIR)/$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "kit-update: the kit copy changed"; fi

# Inputs of each step. A step runs again when the content of its inputs
# changes, since its hash file is rewritten only then.
kit_update_setup := eco/common.tcl $(FLOW_SETUP) $(KIT_UPDATE)/eco/kit.sha256
kit_update_before_inputs := eco/time.tcl $(kit_update_setup) $(KIT_UPDATE_START)
kit_update_swap_inputs := eco/swap.tcl $(kit_update_setup) $(KIT_UPDATE_START)
kit_update_replace_inputs := eco/replace.tcl eco/recipes.tcl $(kit_update_setup) $(KIT_UPDATE)/swap/$(DESIGN).odb
kit_update_repair_inputs := eco/repair.tcl $(kit_update_setup) $(KIT_UPDATE)/replace/$(DESIGN).odb
kit_update_final_inputs := eco/route.tcl $(kit_update_setup) $(KIT_UPDATE)/repair/$(DESIGN).odb \
  $(KIT_UPDATE)/swap/start_cells.txt $(KIT_UPDATE)/swap/start_pins.txt
kit_update_gds_inputs := flow/gds.py $(KIT_UPDATE)/eco/kit.sha256 $(KIT_UPDATE)/final/$(DESIGN).def
kit_update_after_inputs := eco/time.tcl $(kit_update_setup) $(KIT_UPDATE)/final/$(DESIGN).odb
kit_update_reports := $(foreach step,before after,$(foreach run,$(subst :,_,$(KIT_UPDATE_RUNS)),$(KIT_UPDATE)/$(step)/$(run).rpt))
kit_update_record_inputs := eco/record.tcl $(KIT_UPDATE)/eco/kit.sha256 build/final/$(DESIGN).def \
  $(KIT_UPDATE)/final/$(DESIGN).def $(kit_update_reports)

define kit_update_hash
$(KIT_UPDATE)/$(1)/inputs.sha256: $$(kit_update_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(kit_update_$(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "kit-update $(1): inputs changed"; fi
endef
$(foreach step,before swap replace repair final gds after record,$(eval $(call kit_update_hash,$(step))))

# Run one step into its folder, show its progress lines, and the end of its
# log if it fails
kit_update_run = @echo "== kit-update $(1)"; \
  start=$$(date +%s); \
  if ! timeout $(KIT_UPDATE_TIMEOUT) env $(KIT_UPDATE_ENV) $(2) > $(KIT_UPDATE)/$(1)/$(1).log 2>&1; then \
    tail -30 $(KIT_UPDATE)/$(1)/$(1).log; echo "kit-update $(1): FAIL, see $(KIT_UPDATE)/$(1)/$(1).log"; exit 1; fi; \
  grep -E '^(banned|swap|replace|repair|route|router|supplies|macros|time|record):' $(KIT_UPDATE)/$(1)/$(1).log; \
  echo "kit-update $(1): done in $$(( $$(date +%s) - start )) s"

# Time a database at each corner and mode, one session each: STEP DATABASE
kit_update_time = @for run in $(KIT_UPDATE_RUNS); do \
    corner=$${run%%:*}; mode=$${run\#\#*:}; \
    echo "== kit-update $(1) $$corner $$mode"; \
    if ! ECO_CORNER=$$corner ECO_MODE=$$mode ECO_DATABASE=$(2) ECO_REPORT=$(KIT_UPDATE)/$(1)/$${corner}_$$mode.rpt \
        timeout $(KIT_UPDATE_TIMEOUT) env $(KIT_UPDATE_ENV) $(LAYOUT) eco/time.tcl > $(KIT_UPDATE)/$(1)/$${corner}_$$mode.log 2>&1; then \
      tail -30 $(KIT_UPDATE)/$(1)/$${corner}_$$mode.log; echo "kit-update $(1): FAIL, see $(KIT_UPDATE)/$(1)/$${corner}_$$mode.log"; exit 1; \
    fi; \
    grep -E '^(banned_instances|setup_worst_ps|hold_worst_ps) ' $(KIT_UPDATE)/$(1)/$${corner}_$$mode.rpt | tr -s ' ' | paste -sd ' '; \
  done; \
  touch $@

# Timing of the first closure under the new kit and wires
kit-update-before: $(KIT_UPDATE)/before/done
$(KIT_UPDATE)/before/done: $(KIT_UPDATE)/before/inputs.sha256
	$(call kit_update_time,before,$(KIT_UPDATE_START))
$(filter $(KIT_UPDATE)/before/%,$(kit_update_reports)): $(KIT_UPDATE)/before/done

# Banned sequential cells to their LVT twins, with fill taken out
$(KIT_UPDATE)/swap/$(DESIGN).odb: $(KIT_UPDATE)/swap/inputs.sha256
	$(call kit_update_run,swap,ECO_START=$(KIT_UPDATE_START) $(LAYOUT) eco/swap.tcl)
$(KIT_UPDATE)/swap/start_cells.txt $(KIT_UPDATE)/swap/start_pins.txt: $(KIT_UPDATE)/swap/$(DESIGN).odb

# Banned AOI and OAI cells rebuilt from allowed cells
$(KIT_UPDATE)/replace/$(DESIGN).odb: $(KIT_UPDATE)/replace/inputs.sha256
	$(call kit_update_run,replace,$(LAYOUT) eco/replace.tcl)

# Slew, load, setup and hold at SS and FF, with the clock trees held
$(KIT_UPDATE)/repair/$(DESIGN).odb: $(KIT_UPDATE)/repair/inputs.sha256
	$(call kit_update_run,repair,$(LAYOUT) eco/repair.tcl)

# Legalization, routing of the changed nets, antennas and fill
$(KIT_UPDATE)/final/$(DESIGN).odb: $(KIT_UPDATE)/final/inputs.sha256
	$(call kit_update_run,final,$(LAYOUT) eco/route.tcl)
$(KIT_UPDATE)/final/$(DESIGN).def: $(KIT_UPDATE)/final/$(DESIGN).odb

# GDS with the cells of the kit copy
# The merge takes the platform from FLOW_HOME, so it gets a folder whose
# platforms/asap7 is the kit copy.
$(KIT_UPDATE)/final/$(DESIGN).gds: $(KIT_UPDATE)/gds/inputs.sha256
	@mkdir -p $(KIT_UPDATE)/eco/flow_home/platforms
	@ln -sfn $(abspath $(KIT_UPDATE_KIT)) $(KIT_UPDATE)/eco/flow_home/platforms/asap7
	$(call kit_update_run,gds,FLOW_HOME=$(abspath $(KIT_UPDATE)/eco/flow_home) \
	  $(KLAYOUT_PYTHON) flow/gds.py $(KIT_UPDATE)/final/$(DESIGN).def $@)

# Timing of the result, as before
kit-update-after: $(KIT_UPDATE)/after/done
$(KIT_UPDATE)/after/done: $(KIT_UPDATE)/after/inputs.sha256
	$(call kit_update_time,after,$(KIT_UPDATE)/final/$(DESIGN).odb)
$(filter $(KIT_UPDATE)/after/%,$(kit_update_reports)): $(KIT_UPDATE)/after/done

# Changed instances and the timing before and after
$(KIT_UPDATE)/kit_update.rpt: $(KIT_UPDATE)/record/inputs.sha256
	$(call kit_update_run,record,$(TCLSH) eco/record.tcl build/final/$(DESIGN).def \
	  $(KIT_UPDATE)/final/$(DESIGN).def $(KIT_UPDATE_KIT)/banned_cells.txt $(KIT_UPDATE) $@)

# The replacement's logic check on a recipe whose NOR2 reads B twice, in a
# folder of its own, must fail
kit-update-fault: $(KIT_UPDATE)/swap/$(DESIGN).odb
	@mkdir -p $(KIT_UPDATE)/fault
	@ln -sfn ../swap $(KIT_UPDATE)/fault/swap
	@sed 's/second_pins {A first B C}/second_pins {A first B B}/' eco/recipes.tcl > $(KIT_UPDATE)/fault/recipes.tcl
	@if cmp -s eco/recipes.tcl $(KIT_UPDATE)/fault/recipes.tcl; then echo "kit-update-fault: FAIL, the recipe was not changed"; exit 1; fi
	@sed 's|^source eco/recipes.tcl$$|source $(KIT_UPDATE)/fault/recipes.tcl|' eco/replace.tcl > $(KIT_UPDATE)/fault/replace.tcl
	@grep -qx 'source $(KIT_UPDATE)/fault/recipes.tcl' $(KIT_UPDATE)/fault/replace.tcl || { echo "kit-update-fault: FAIL, the copy does not read the changed recipe"; exit 1; }
	@if timeout $(KIT_UPDATE_TIMEOUT) env FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(KIT_UPDATE)/fault \
	    $(LAYOUT) $(KIT_UPDATE)/fault/replace.tcl > $(KIT_UPDATE)/fault/replace.log 2>&1; then \
	  echo "kit-update-fault: FAIL, the check passed a replacement that drops input C"; exit 1; fi
	@grep -E 'x1_ASAP7_75t_[A-Z]+ and NOR2x1_ASAP7_75t_[A-Z]+ differ from AOI2[12]1 at' $(KIT_UPDATE)/fault/replace.log \
	  || { tail -20 $(KIT_UPDATE)/fault/replace.log; echo "kit-update-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "kit-update-fault: PASS, the check caught the replacement that drops input C"

# Equivalence of the result to the RTL
# The proof reads the installed kit's cell views. The kit copy only leaves
# cells out, so every cell of the result has the same function in both.
kit-update-equiv: $(KIT_UPDATE)/final/$(DESIGN).odb
	@mkdir -p $(KIT_UPDATE)/equiv
	@NETLIST_DB=$< NETLIST_OUT=$(KIT_UPDATE)/equiv/final.v timeout 600 $(LAYOUT) scripts/write_netlist.tcl \
	  > $(KIT_UPDATE)/equiv/netlist.log 2>&1 || { tail -20 $(KIT_UPDATE)/equiv/netlist.log; echo "kit-update-equiv: FAIL, no netlist"; exit 1; }
	tools/equiv.sh $(KIT_UPDATE)/equiv/final.v $(KIT_UPDATE)/equiv/proof

# First synthesis with the banned cells rebuilt by the same recipes
# Sign-off's equivalence check compares the result with this netlist, since
# the updated kit has no view of the banned cells in the first synthesis.
kit_update_synth_inputs := eco/synth_netlist.tcl eco/recipes.tcl eco/common.tcl $(FLOW_SETUP) \
  $(KIT_UPDATE)/eco/kit.sha256 build/synth/$(DESIGN).v
$(eval $(call kit_update_hash,synth))
kit-update-synth: $(KIT_UPDATE)/synth/$(DESIGN).v
$(KIT_UPDATE)/synth/$(DESIGN).v: $(KIT_UPDATE)/synth/inputs.sha256
	@echo "== kit-update synth"
	@start=$$(date +%s); \
	if ! KIT_BANNED=$(KIT_UPDATE_KIT)/banned_cells.txt NETLIST_IN=build/synth/$(DESIGN).v NETLIST_OUT=$@ \
	    timeout $(KIT_UPDATE_TIMEOUT) $(LAYOUT) eco/synth_netlist.tcl > $(KIT_UPDATE)/synth/synth.log 2>&1; then \
	  tail -30 $(KIT_UPDATE)/synth/synth.log; echo "kit-update synth: FAIL, see $(KIT_UPDATE)/synth/synth.log"; exit 1; fi; \
	grep -E '^(replace|banned):' $(KIT_UPDATE)/synth/synth.log; \
	echo "kit-update synth: done in $$(( $$(date +%s) - start )) s"
