# Metal-only ECO on the spare-cell base: its layout steps
#
# The build no longer includes this file. The status queue repair carries
# the metal change in its RTL, and no closure of the build is made by this
# ECO. The steps run at commit cfdc2df (release 1.4), where eco/metal.mk
# held them with the sources that it still holds.

METAL_STAGE := metal
METAL_KIT := $(SPARE_KIT)
METAL_START := $(SPARE)/final/$(DESIGN).odb
METAL_START_DEF := $(SPARE)/final/$(DESIGN).def
METAL_ENV = FLOW_BUILD=$(METAL) FLOW_PLATFORM=$(METAL_KIT) FLOW_VARIANT=spare \
  FLOW_BANNED=$(METAL_KIT)/banned_cells.txt
METAL_FLOW_HOME := $(METAL)/flow_home
METAL_USED_SPARES := spare_c16_2 spare_c16_4 spare_c16_5

.PHONY: metal metal-synth metal-before metal-after metal-image metal-zoom

metal: $(METAL)/metal.rpt $(METAL)/final/$(DESIGN).gds $(METAL)/paths/done $(METAL)/image/changed.png \
  $(METAL)/image/zoom.png
	@cat $(METAL)/metal.rpt

# Inputs of each step. A step runs again when the content of its inputs
# changes, since its hash file is rewritten only then.
metal_setup := eco/common.tcl $(SPARE_SETUP)
metal_synth_inputs := $(metal_sources_inputs) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(KIT_UPDATE)/eco/kit.sha256
metal_before_inputs := eco/time.tcl $(metal_setup) $(METAL_START)
metal_final_inputs := eco/metal.tcl $(metal_setup) $(METAL_START)
metal_gds_inputs := flow/gds.py $(KIT_UPDATE)/eco/kit.sha256 $(METAL)/final/$(DESIGN).def
metal_after_inputs := eco/time.tcl $(metal_setup) $(METAL)/final/$(DESIGN).odb
metal_paths_inputs := eco/paths.tcl $(metal_setup) $(METAL)/final/$(DESIGN).odb
metal_reports := $(foreach step,before after,$(foreach run,$(subst :,_,$(KIT_UPDATE_RUNS)),$(METAL)/$(step)/$(run).rpt))
metal_record_inputs := eco/record.tcl scripts/def_changes.py $(KIT_UPDATE)/eco/kit.sha256 $(METAL_START_DEF) \
  $(METAL)/final/$(DESIGN).def $(metal_reports)

define metal_hash
$(METAL)/hash/$(1).sha256: $$(metal_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "metal $(1): inputs changed"; fi
endef
$(foreach step,synth before final gds after paths record,$(eval $(call metal_hash,$(step))))

# Run one step into its folder, show its progress lines, and the end of its
# log if it fails
metal_run = @echo "== metal $(1)"; \
  mkdir -p $(METAL)/$(1); \
  start=$$(date +%s); \
  if ! timeout $(KIT_UPDATE_TIMEOUT) env $(METAL_ENV) $(2) > $(METAL)/$(1)/$(1).log 2>&1; then \
    tail -30 $(METAL)/$(1)/$(1).log; echo "metal $(1): FAIL, see $(METAL)/$(1)/$(1).log"; exit 1; fi; \
  grep -E '^(banned|metal|route|router|global route|supplies|macros|paths|record|saved):' $(METAL)/$(1)/$(1).log; \
  echo "metal $(1): done in $$(( $$(date +%s) - start )) s"

# Time a database at each corner and mode, one session each: STEP DATABASE
metal_time = @mkdir -p $(METAL)/$(1); \
  for run in $(KIT_UPDATE_RUNS); do \
    corner=$${run%%:*}; mode=$${run\#\#*:}; \
    echo "== metal $(1) $$corner $$mode"; \
    if ! ECO_CORNER=$$corner ECO_MODE=$$mode ECO_DATABASE=$(2) ECO_REPORT=$(METAL)/$(1)/$${corner}_$$mode.rpt \
        timeout $(KIT_UPDATE_TIMEOUT) env $(METAL_ENV) $(LAYOUT) eco/time.tcl > $(METAL)/$(1)/$${corner}_$$mode.log 2>&1; then \
      tail -30 $(METAL)/$(1)/$${corner}_$$mode.log; echo "metal $(1): FAIL, see $(METAL)/$(1)/$${corner}_$$mode.log"; exit 1; \
    fi; \
    grep -E '^(setup_worst_ps|setup_tns_ps|hold_worst_ps|hold_tns_ps) ' $(METAL)/$(1)/$${corner}_$$mode.rpt | tr -s ' ' | paste -sd ' '; \
  done; \
  touch $@


# Synthesis of the changed RTL with the kit copy, the reference of the proofs
$(METAL_FLOW_HOME)/platforms/asap7: $(KIT_UPDATE)/eco/kit.sha256
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(METAL_KIT)) $@

metal-synth: $(METAL)/synth/$(DESIGN).v
$(METAL)/synth/$(DESIGN).v: $(METAL)/hash/synth.sha256 $(METAL_SOURCES_DONE) $(METAL_FLOW_HOME)/platforms/asap7
	$(call metal_run,synth,FLOW_HOME=$(abspath $(METAL_FLOW_HOME)) $(SYNTHESIZE) $(METAL)/synth \
	  constraints/flow.sdc $(METAL_RTL))

# Timing of the base at every corner and mode
metal-before: $(METAL)/before/done
$(METAL)/before/done: $(METAL)/hash/before.sha256
	$(call metal_time,before,$(METAL_START))
$(filter $(METAL)/before/%,$(metal_reports)): $(METAL)/before/done

# The change on the base's routed database, the changed nets routed again
$(METAL)/final/$(DESIGN).odb: $(METAL)/hash/final.sha256
	$(call metal_run,final,METAL_START=$(METAL_START) $(LAYOUT) eco/metal.tcl)
$(METAL)/final/$(DESIGN).def: $(METAL)/final/$(DESIGN).odb

# GDS with the cells of the kit copy
$(METAL)/final/$(DESIGN).gds: $(METAL)/hash/gds.sha256 $(METAL_FLOW_HOME)/platforms/asap7
	$(call metal_run,gds,FLOW_HOME=$(abspath $(METAL_FLOW_HOME)) $(KLAYOUT_PYTHON) flow/gds.py $(METAL)/final/$(DESIGN).def $@)

# Timing of the result, as before
metal-after: $(METAL)/after/done
$(METAL)/after/done: $(METAL)/hash/after.sha256
	$(call metal_time,after,$(METAL)/final/$(DESIGN).odb)
$(filter $(METAL)/after/%,$(metal_reports)): $(METAL)/after/done

# Worst setup and hold paths through the used spares at SS and FF
$(METAL)/paths/done: $(METAL)/hash/paths.sha256
	@mkdir -p $(METAL)/paths
	@printf '%s\n' $(METAL_USED_SPARES) > $(METAL)/paths/used.txt
	@for corner in SS FF; do \
	  echo "== metal paths $$corner"; \
	  ECO_CORNER=$$corner ECO_ADDED=$(METAL)/paths/used.txt ECO_DATABASE=$(METAL)/final/$(DESIGN).odb \
	    ECO_REPORT=$(METAL)/paths/$$corner.rpt timeout $(KIT_UPDATE_TIMEOUT) env $(METAL_ENV) $(LAYOUT) eco/paths.tcl \
	    > $(METAL)/paths/$$corner.log 2>&1 || { tail -20 $(METAL)/paths/$$corner.log; exit 1; }; \
	  sed -n '2p;/^hold/{n;p}' $(METAL)/paths/$$corner.rpt; \
	done
	@touch $@

# Changed instances, nets and wiring, and the timing before and after
$(METAL)/metal.rpt: $(METAL)/hash/record.sha256
	$(call metal_run,record,$(TCLSH) eco/record.tcl $(METAL_START_DEF) $(METAL)/final/$(DESIGN).def \
	  $(METAL_KIT)/banned_cells.txt $(METAL) $@.cells "metal-only ECO")
	@$(PYTHON) scripts/def_changes.py $(METAL_START_DEF) $(METAL)/final/$(DESIGN).def \
	  --changed $(METAL)/final/reports/rerouted_nets.txt > $(METAL)/record/wires.rpt \
	  || { cat $(METAL)/record/wires.rpt; echo "metal record: FAIL, the wiring could not be compared"; exit 1; }
	@cat $@.cells $(METAL)/record/wires.rpt > $@

# Picture of the used spares among the other cells
metal-image: $(METAL)/image/changed.png
$(METAL)/image/changed.png: eco/image.tcl $(METAL)/final/$(DESIGN).def $(METAL_FLOW_HOME)/platforms/asap7
	@mkdir -p $(@D)
	@printf '%s\n' $(METAL_USED_SPARES) > $(@D)/used.txt
	FLOW_HOME=$(abspath $(METAL_FLOW_HOME)) IMAGE_DEF=$(METAL)/final/$(DESIGN).def \
	  IMAGE_ADDED=$(@D)/used.txt IMAGE_PNG=$(@D)/full.png \
	  timeout 300 openroad -no_init -gui eco/image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }
	@grep '^image:' $(@D)/image.log
	convert $(@D)/full.png -colors 16 $@

# Close-up of the used spares and the nets routed again, over a strip of
# the spare row at three times the scale. The grey outlines are darkened
# ahead of the cut to 16 colours, which would otherwise merge the spares'
# colour into them.
metal-zoom: $(METAL)/image/zoom.png
$(METAL)/image/zoom.png: eco/zoom.tcl $(METAL)/final/$(DESIGN).def $(METAL_FLOW_HOME)/platforms/asap7
	@mkdir -p $(@D)
	@printf '%s\n' $(METAL_USED_SPARES) > $(@D)/used.txt
	FLOW_HOME=$(abspath $(METAL_FLOW_HOME)) IMAGE_DEF=$(METAL)/final/$(DESIGN).def \
	  IMAGE_SPARES=$(@D)/used.txt IMAGE_NETS=$(METAL)/final/reports/rerouted_nets.txt \
	  IMAGE_PNG=$(@D)/zoom_full.png IMAGE_DETAIL_PNG=$(@D)/zoom_detail.png \
	  timeout 300 openroad -no_init -gui -exit eco/zoom.tcl > $(@D)/zoom.log 2>&1 || { tail -20 $(@D)/zoom.log; exit 1; }
	@grep '^image:' $(@D)/zoom.log
	convert $(@D)/zoom_full.png -size 400x2 xc:gray $(@D)/zoom_detail.png -append +repage \
	  -fuzz 20% -fill '#4c4c4c' -opaque '#8c8c8c' -colors 16 -depth 8 $@
