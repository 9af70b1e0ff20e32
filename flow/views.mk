# Hand-off views

# Closures and their folders
# The kit update's views read the ECO's database from KIT_UPDATE_BUILD/final
# and the updated kit from KIT_UPDATE_PLATFORM, and the functional ECO's from
# FUNCTIONAL_BUILD/final with the same kit. Each can be moved on make's
# command line, as can HANDOFF.
HANDOFF ?= build/handoff
ORIGINAL_VIEWS := build/views
ORIGINAL_HANDOFF := $(HANDOFF)/original
KIT_UPDATE_BUILD ?= build/kit_update
KIT_UPDATE_PLATFORM ?= $(KIT_UPDATE_BUILD)/kit
KIT_UPDATE_VIEWS := $(HANDOFF)/views/kit_update
KIT_UPDATE_HANDOFF := $(HANDOFF)/kit_update
FUNCTIONAL_BUILD ?= build/eco2
FUNCTIONAL_PLATFORM ?= $(KIT_UPDATE_PLATFORM)
FUNCTIONAL_VIEWS := $(HANDOFF)/views/functional
FUNCTIONAL_HANDOFF := $(HANDOFF)/functional
INSTALLED_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Sessions, each one corner and mode
VIEW_RUNS := SS:func TT:func FF:func SS:shift
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SRAMS := fakeram_256x64 fakeram7_128x64 fakeram7_64x28

.PHONY: views handoff handoff-original handoff-kit-update handoff-functional check-handoff check-handoff-fault \
  check-handoff-functional

# Kit files that a session reads
view_kit = $(1)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(1)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(VIEW_SRAMS),$(1)/lef/$(sram).lef $(1)/lib/NLDM/$(sram).lib) \
  $(foreach corner,$(VIEW_CORNERS),$(foreach vt,LVT RVT SLVT, \
    $(1)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
    $(foreach group,AO OA SIMPLE,$(1)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_211120.lib.gz) \
    $(1)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz)) \
  $(1)/setRC.tcl $(1)/rcx_patterns.rules

# Views that the sessions write, and the hand-off folder's
session_views := $(DESIGN).lef $(DESIGN).v $(DESIGN)_pins.txt \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
handoff_views := $(DESIGN).gds $(session_views)

# Fail on a view that is missing or empty
require_views = for file in $(1); do \
  test -s $$file || { echo "$(2): FAIL, $$file is missing or empty"; exit 1; }; \
done

# Rewrite a stamp of the inputs' content only when it changes
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(2): inputs changed"; fi
endef

# Run each session of a closure, with its database, kit and folder, and
# the settings of a variant where one is named
define write_views
@for run in $(VIEW_RUNS); do \
  corner=$${run%%:*}; mode=$${run##*:}; log=$(4)/views_$${corner}_$${mode}.log; \
  echo "== views $(1) $$corner $$mode"; \
  start=$$(date +%s); \
  if ! FLOW_BUILD=$(2) FLOW_PLATFORM=$(3) $(if $(5),FLOW_VARIANT=$(5)) VIEW_DIR=$(4) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
      timeout $(STAGE_TIMEOUT) $(LAYOUT) flow/views.tcl > $$log 2>&1; then \
    tail -30 $$log; echo "views $(1): FAIL, see $$log"; exit 1; \
  fi; \
  echo "views $(1) $$corner $$mode: done in $$(( $$(date +%s) - start )) s"; \
done
@$(call require_views,$(addprefix $(4)/,$(session_views)),views $(1))
@touch $@
endef

# Gather a closure's views and its GDS into its hand-off folder
define collect_views
@for file in $(session_views); do cp $(3)/$$file $(4)/$$file || exit 1; done
@cp $(2)/final/$(DESIGN).gds $(4)/$(DESIGN).gds
@$(call require_views,$(addprefix $(4)/,$(handoff_views)),hand-off $(1))
@echo "hand-off $(1): $(words $(handoff_views)) views in $(4)"
@touch $@
endef

# Rules of one closure: name, build folder, kit, session folder, hand-off
# folder and, where its constraints are a variant's own, the variant
define closure_views
$(4)/inputs.sha256: flow/views.tcl flow/views.mk $(FLOW_SETUP) $(2)/final/$(DESIGN).odb $(call view_kit,$(3)) FORCE
	$$(call hash_inputs,$$(filter-out FORCE,$$^),views $(1))

$(4)/done: $(4)/inputs.sha256
	$$(call write_views,$(1),$(2),$(3),$(4),$(6))

$(5)/inputs.sha256: $(4)/done $(2)/final/$(DESIGN).gds FORCE
	$$(call hash_inputs,$(addprefix $(4)/,$(session_views)) $(2)/final/$(DESIGN).gds,hand-off $(1))

$(5)/done: $(5)/inputs.sha256
	$$(call collect_views,$(1),$(2),$(4),$(5))
endef
$(eval $(call closure_views,original,build,$(INSTALLED_PLATFORM),$(ORIGINAL_VIEWS),$(ORIGINAL_HANDOFF)))
$(eval $(call closure_views,kit_update,$(KIT_UPDATE_BUILD),$(KIT_UPDATE_PLATFORM),$(KIT_UPDATE_VIEWS),$(KIT_UPDATE_HANDOFF)))
$(eval $(call closure_views,functional,$(FUNCTIONAL_BUILD),$(FUNCTIONAL_PLATFORM),$(FUNCTIONAL_VIEWS),$(FUNCTIONAL_HANDOFF)))

views: $(ORIGINAL_VIEWS)/done
handoff-original: $(ORIGINAL_HANDOFF)/done
handoff-kit-update: $(KIT_UPDATE_HANDOFF)/done
handoff-functional: $(FUNCTIONAL_HANDOFF)/done
handoff: handoff-original handoff-kit-update handoff-functional

# Pin order and abstract outline of two closures: FIRST SECOND NAME
define compare_handoff
@{ tclsh scripts/check_handoff.tcl $(1) $(2); echo $$? > $(HANDOFF)/$(3).status; } | tee $(HANDOFF)/$(3).log
@exit $$(cat $(HANDOFF)/$(3).status)
endef

check-handoff: $(ORIGINAL_HANDOFF)/done $(KIT_UPDATE_HANDOFF)/done scripts/check_handoff.tcl
	$(call compare_handoff,$(ORIGINAL_HANDOFF),$(KIT_UPDATE_HANDOFF),check)

# The functional ECO against the kit update, whose routed database it starts from
check-handoff-functional: $(KIT_UPDATE_HANDOFF)/done $(FUNCTIONAL_HANDOFF)/done scripts/check_handoff.tcl
	$(call compare_handoff,$(KIT_UPDATE_HANDOFF),$(FUNCTIONAL_HANDOFF),check_functional)

# The same check against a copy of the original with two pins swapped in its
# pin order must fail on those two pins, and against a copy whose abstract is
# one site wider on its SIZE alone
HANDOFF_FAULT := $(HANDOFF)/fault
FAULT_PINS := s_axis_tlast s_axis_tvalid
check-handoff-fault: $(ORIGINAL_HANDOFF)/done scripts/check_handoff.tcl
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/swapped $(HANDOFF_FAULT)/wider
	@echo "check-handoff-fault: swapping $(FAULT_PINS) in a copy of the pin order"
	@sed -E 's/ $(word 1,$(FAULT_PINS)) / swapped_pin /; s/ $(word 2,$(FAULT_PINS)) / $(word 1,$(FAULT_PINS)) /; s/ swapped_pin / $(word 2,$(FAULT_PINS)) /' \
	  $(ORIGINAL_HANDOFF)/$(DESIGN)_pins.txt > $(HANDOFF_FAULT)/swapped/$(DESIGN)_pins.txt
	@cp $(ORIGINAL_HANDOFF)/$(DESIGN).lef $(HANDOFF_FAULT)/swapped/
	@[ $$(diff $(ORIGINAL_HANDOFF)/$(DESIGN)_pins.txt $(HANDOFF_FAULT)/swapped/$(DESIGN)_pins.txt | grep -c '^>') -eq 2 ] \
	  || { echo "check-handoff-fault: FAIL, the copy does not differ in two lines"; exit 1; }
	@if tclsh scripts/check_handoff.tcl $(ORIGINAL_HANDOFF) $(HANDOFF_FAULT)/swapped > $(HANDOFF_FAULT)/swapped.log 2>&1; then \
	  tail -3 $(HANDOFF_FAULT)/swapped.log; echo "check-handoff-fault: FAIL, the check passed two swapped pins"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(HANDOFF_FAULT)/swapped.log
	@grep -qE '^FAIL: pin order $(word 1,$(FAULT_PINS)): ' $(HANDOFF_FAULT)/swapped.log \
	  && grep -qE '^FAIL: pin order $(word 2,$(FAULT_PINS)): ' $(HANDOFF_FAULT)/swapped.log \
	  && grep -qE '^[0-9]+ passed, 2 failed$$' $(HANDOFF_FAULT)/swapped.log \
	  || { echo "check-handoff-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-handoff-fault: the check caught the swapped pins"
	@echo "check-handoff-fault: widening a copy of the abstract by one site"
	@awk '$$1 == "SIZE" && !done { sub(/SIZE [0-9.]+/, sprintf("SIZE %.3f", $$2 + 0.054)); done = 1 } { print } END { if (!done) exit 1 }' \
	  $(ORIGINAL_HANDOFF)/$(DESIGN).lef > $(HANDOFF_FAULT)/wider/$(DESIGN).lef \
	  || { echo "check-handoff-fault: FAIL, the abstract has no SIZE to change"; exit 1; }
	@cp $(ORIGINAL_HANDOFF)/$(DESIGN)_pins.txt $(HANDOFF_FAULT)/wider/
	@grep -h '^ *SIZE' $(ORIGINAL_HANDOFF)/$(DESIGN).lef $(HANDOFF_FAULT)/wider/$(DESIGN).lef
	@if tclsh scripts/check_handoff.tcl $(ORIGINAL_HANDOFF) $(HANDOFF_FAULT)/wider > $(HANDOFF_FAULT)/wider.log 2>&1; then \
	  tail -3 $(HANDOFF_FAULT)/wider.log; echo "check-handoff-fault: FAIL, the check passed a wider abstract"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(HANDOFF_FAULT)/wider.log
	@grep -qE '^FAIL: LEF SIZE ' $(HANDOFF_FAULT)/wider.log \
	  && grep -qE '^[0-9]+ passed, 1 failed$$' $(HANDOFF_FAULT)/wider.log \
	  || { echo "check-handoff-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-handoff-fault: PASS, the check caught the swapped pins and the wider abstract"
