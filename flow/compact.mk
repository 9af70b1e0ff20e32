# Compact derivative: release 1.1's function in a smaller outline, built from
# synthesis on the kit update's copy of the kit, through the same layout
# scripts with the settings of flow/compact.tcl

COMPACT := build/compact
COMPACT_KIT := $(KIT_UPDATE_KIT)
COMPACT_ENV = FLOW_BUILD=$(COMPACT) FLOW_PLATFORM=$(COMPACT_KIT) FLOW_VARIANT=compact \
  FLOW_BANNED=$(COMPACT_KIT)/banned_cells.txt
COMPACT_FLOW_HOME := $(COMPACT)/flow_home
COMPACT_SETUP := $(FLOW_SETUP) flow/compact.tcl $(KIT_UPDATE)/eco/kit.sha256

.PHONY: compact-pin-order compact compact-synth compact-place compact-flow-ci compact-image compact-layout-image \
  compact-early compact-check-floorplan compact-cells

compact: $(COMPACT)/final/$(DESIGN).gds $(COMPACT)/image/$(DESIGN).png $(COMPACT)/layout_image/$(DESIGN).png

# Inputs of each stage. A stage runs again when the content of its inputs
# changes, since its hash file is rewritten only then.
compact_synth_inputs := $(functional_sources_inputs) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) \
  $(KIT_UPDATE)/eco/kit.sha256
compact_floorplan_inputs := flow/floorplan.tcl flow/scan_replace.tcl flow/pin_order.txt $(COMPACT_SETUP) $(COMPACT)/synth/$(DESIGN).v
compact_pdn_inputs := flow/pdn.tcl $(COMPACT_SETUP) $(COMPACT)/floorplan/$(DESIGN).odb
compact_scan_inputs := flow/scan_stitch.tcl $(COMPACT_SETUP) $(COMPACT)/pdn/$(DESIGN).odb
compact_place_inputs := flow/place.tcl $(COMPACT_SETUP) $(COMPACT)/scan/$(DESIGN).odb
compact_image_inputs := flow/image.tcl $(COMPACT)/place/$(DESIGN).def
compact_cts_inputs := flow/cts.tcl $(COMPACT_SETUP) $(COMPACT)/place/$(DESIGN).odb
compact_route_inputs := flow/route.tcl $(COMPACT_SETUP) $(COMPACT)/cts/$(DESIGN).odb
compact_eco_inputs := flow/eco.tcl $(COMPACT_SETUP) $(COMPACT)/route/$(DESIGN).odb
compact_final_inputs := flow/finish.tcl $(COMPACT_SETUP) $(COMPACT)/eco/$(DESIGN).odb
compact_gds_inputs := flow/gds.py $(KIT_UPDATE)/eco/kit.sha256 $(COMPACT)/final/$(DESIGN).def
compact_layout_image_inputs := flow/image.tcl $(COMPACT)/final/$(DESIGN).def

define compact_hash
$(COMPACT)/hash/$(1).sha256: $$(compact_$(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "compact $(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan pdn scan place image cts route eco final gds layout_image,$(eval $(call compact_hash,$(stage))))

# Run one stage into its folder, and show the end of its log if it fails
compact_run = @echo "== compact $(1)"; \
  mkdir -p $(COMPACT)/$(1); \
  start=$$(date +%s); \
  if ! timeout $(STAGE_TIMEOUT) env $(COMPACT_ENV) $(2) > $(COMPACT)/$(1)/$(1).log 2>&1; then \
    tail -30 $(COMPACT)/$(1)/$(1).log; echo "compact $(1): FAIL, see $(COMPACT)/$(1)/$(1).log"; exit 1; fi; \
  grep -E '^(banned|macro |macros|supplies|scan|router|global route|eco):' $(COMPACT)/$(1)/$(1).log | head -20; \
  echo "compact $(1): done in $$(( $$(date +%s) - start )) s"

# The kit copy in a platform folder of its own, for the steps that read
# the kit from FLOW_HOME
$(COMPACT_FLOW_HOME)/platforms/asap7: $(KIT_UPDATE)/eco/kit.sha256
	@mkdir -p $(@D)
	@ln -sfn $(abspath $(COMPACT_KIT)) $@

# Synthesis of the patched RTL with the kit copy
compact-synth: $(COMPACT)/synth/$(DESIGN).v
$(COMPACT)/synth/$(DESIGN).v: $(COMPACT)/hash/synth.sha256 $(FUNCTIONAL_SOURCES)/done $(COMPACT_FLOW_HOME)/platforms/asap7
	$(call compact_run,synth,FLOW_HOME=$(abspath $(COMPACT_FLOW_HOME)) $(SYNTHESIZE) $(COMPACT)/synth \
	  constraints/flow.sdc $(FUNCTIONAL_RTL))
	@awk 'FILENAME == ARGV[1] { sub(/#.*/, ""); if (NF) banned[$$1]; next } ($$1 in banned) { print "banned: " $$1 " " $$2; found++ } \
	  END { exit found > 0 }' $(COMPACT_KIT)/banned_cells.txt $@ \
	  || { echo "compact synth: FAIL, the netlist holds a banned cell"; rm -f $@; exit 1; }
	@echo "compact synth: no banned cell in the netlist"

# Floorplan, macros, pins, taps and the scan flop swap
$(COMPACT)/floorplan/$(DESIGN).odb: $(COMPACT)/hash/floorplan.sha256
	$(call compact_run,floorplan,$(LAYOUT) flow/floorplan.tcl)
$(COMPACT)/floorplan/$(DESIGN).def: $(COMPACT)/floorplan/$(DESIGN).odb

# Power grid
$(COMPACT)/pdn/$(DESIGN).odb: $(COMPACT)/hash/pdn.sha256
	$(call compact_run,pdn,$(LAYOUT) flow/pdn.tcl)

# First placement and scan chains stitched by location
$(COMPACT)/scan/$(DESIGN).odb: $(COMPACT)/hash/scan.sha256
	$(call compact_run,scan,$(LAYOUT) flow/scan_stitch.tcl)
$(COMPACT)/scan/chains.tsv: $(COMPACT)/scan/$(DESIGN).odb

# Timing-driven global placement, port buffers, repair and legalization
compact-place: $(COMPACT)/place/$(DESIGN).odb
$(COMPACT)/place/$(DESIGN).odb: $(COMPACT)/hash/place.sha256
	$(call compact_run,place,$(LAYOUT) flow/place.tcl)
	@cat $(COMPACT)/place/reports/wns.rpt $(COMPACT)/place/reports/tns.rpt $(COMPACT)/place/reports/hold.rpt
$(COMPACT)/place/$(DESIGN).def: $(COMPACT)/place/$(DESIGN).odb

# Picture of the placed layout, cut to eight colors to keep it small
compact-image: $(COMPACT)/image/$(DESIGN).png
$(COMPACT)/image/$(DESIGN).png: $(COMPACT)/hash/image.sha256 $(COMPACT_FLOW_HOME)/platforms/asap7
	$(call compact_run,image,env FLOW_HOME=$(abspath $(COMPACT_FLOW_HOME)) IMAGE_DEF=$(COMPACT)/place/$(DESIGN).def \
	  IMAGE_PNG=$(COMPACT)/image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert $(COMPACT)/image/full.png -colors 8 $@

# Clock trees, SRAM clocks and repair at the slow and fast corners
$(COMPACT)/cts/$(DESIGN).odb: $(COMPACT)/hash/cts.sha256
	$(call compact_run,cts,$(LAYOUT) flow/cts.tcl)

# Global and detailed routing
$(COMPACT)/route/$(DESIGN).odb: $(COMPACT)/hash/route.sha256
	$(call compact_run,route,$(LAYOUT) flow/route.tcl)

# Repair of the last violations on the routed layout
$(COMPACT)/eco/$(DESIGN).odb: $(COMPACT)/hash/eco.sha256
	$(call compact_run,eco,$(LAYOUT) flow/eco.tcl)

# Fill and final timing on extracted wires
$(COMPACT)/final/$(DESIGN).odb: $(COMPACT)/hash/final.sha256
	$(call compact_run,final,$(LAYOUT) flow/finish.tcl)
$(COMPACT)/final/$(DESIGN).def: $(COMPACT)/final/$(DESIGN).odb

# GDS with the cells of the kit copy
$(COMPACT)/final/$(DESIGN).gds: $(COMPACT)/hash/gds.sha256 $(COMPACT_FLOW_HOME)/platforms/asap7
	$(call compact_run,gds,FLOW_HOME=$(abspath $(COMPACT_FLOW_HOME)) \
	  $(KLAYOUT_PYTHON) flow/gds.py $(COMPACT)/final/$(DESIGN).def $@)

# Picture of the routed layout
compact-layout-image: $(COMPACT)/layout_image/$(DESIGN).png
$(COMPACT)/layout_image/$(DESIGN).png: $(COMPACT)/hash/layout_image.sha256 $(COMPACT_FLOW_HOME)/platforms/asap7
	$(call compact_run,layout_image,env FLOW_HOME=$(abspath $(COMPACT_FLOW_HOME)) IMAGE_DEF=$(COMPACT)/final/$(DESIGN).def \
	  IMAGE_PNG=$(COMPACT)/layout_image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert $(COMPACT)/layout_image/full.png -colors 8 $@

# Cells by unit and the SLVT share, after synthesis and after placement
compact-cells: $(COMPACT)/synth/$(DESIGN).v $(COMPACT)/place/$(DESIGN).odb
	CELL_SOURCE=$(COMPACT)/synth/$(DESIGN).v CELL_REPORT=$(COMPACT)/synth/cells.rpt $(COMPACT_ENV) \
	  timeout 600 $(LAYOUT) flow/cell_report.tcl > $(COMPACT)/synth/cells.log 2>&1 || { tail -20 $(COMPACT)/synth/cells.log; exit 1; }
	CELL_SOURCE=$(COMPACT)/place/$(DESIGN).odb CELL_REPORT=$(COMPACT)/place/cells.rpt $(COMPACT_ENV) \
	  timeout 600 $(LAYOUT) flow/cell_report.tcl > $(COMPACT)/place/cells.log 2>&1 || { tail -20 $(COMPACT)/place/cells.log; exit 1; }
	@echo "== compact cells after synthesis"; cat $(COMPACT)/synth/cells.rpt
	@echo "== compact cells after placement"; cat $(COMPACT)/place/cells.rpt

# The derivative's floorplan and scan check on its placement
compact-check-floorplan: $(COMPACT)/floorplan/$(DESIGN).def $(COMPACT)/place/$(DESIGN).def
	env $(COMPACT_ENV) timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl

# The derivative's flow through placement, failing on any constraint that
# matches nothing
compact-flow-ci: compact-place compact-image compact-cells
	@echo "== compact: constraints that match nothing"
	@for log in $(COMPACT)/synth/synth.log $(COMPACT)/floorplan/floorplan.log $(COMPACT)/pdn/pdn.log \
	    $(COMPACT)/scan/scan.log $(COMPACT)/place/place.log; do \
	  test -s $$log || { echo "compact-flow-ci: FAIL, $$log is missing"; exit 1; }; \
	done
	@if grep -E '$(UNMATCHED_SYNTHESIS)' $(COMPACT)/synth/synth.log; then \
	  echo "compact-flow-ci: FAIL, synthesis read a constraint that matches nothing"; exit 1; fi
	@if grep -E '$(UNMATCHED_LAYOUT)' $(COMPACT)/floorplan/floorplan.log $(COMPACT)/pdn/pdn.log \
	    $(COMPACT)/scan/scan.log $(COMPACT)/place/place.log; then \
	  echo "compact-flow-ci: FAIL, the layout read a constraint that matches nothing"; exit 1; fi
	@echo "compact-flow-ci: PASS"

# Write the pin order that the derivative keeps, from release 1.1's hand-off.
# The file is committed, so the derivative builds without the released
# closures; check-handoff-compact compares the result with the hand-off.
compact-pin-order: $(FUNCTIONAL_HANDOFF)/done
	@{ echo "# Pin order of release 1.1, kept by the compact derivative: edge, order along the edge, port"; \
	  echo "# Written by make compact-pin-order from the functional ECO's hand-off pin order"; \
	  awk 'NR > 1 && $$3 != "VDD" && $$3 != "VSS" { print $$1, $$2, $$3 }' $(FUNCTIONAL_HANDOFF)/$(DESIGN)_pins.txt; } > flow/pin_order.txt
	@echo "compact-pin-order: wrote $$(grep -vc '^#' flow/pin_order.txt) pins to flow/pin_order.txt"
