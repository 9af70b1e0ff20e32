# Derivative layouts

# A derivative is laid out from its own synthesis on a kit copy, through the
# same layout scripts with the settings of flow/NAME.tcl. Each one sets, ahead
# of $(eval $(call derivative_flow,NAME,PREFIX)): PREFIX (its build folder),
# PREFIX_KIT, PREFIX_ENV, PREFIX_SETUP, PREFIX_SOURCES_DONE,
# PREFIX_SOURCES_INPUTS and PREFIX_RTL, and PREFIX_FLOW_SDC where its layout
# reads other constraints than constraints/flow.sdc.

# Run one stage into its folder, and show the end of its log if it fails:
# LEVEL FOLDER STAGE ENV COMMAND
derivative_run = @echo "== $(1) $(3)"; \
  mkdir -p $(2)/$(3); \
  start=$$(date +%s); \
  if ! timeout $(STAGE_TIMEOUT) env $(4) $(5) > $(2)/$(3)/$(3).log 2>&1; then \
    tail -30 $(2)/$(3)/$(3).log; echo "$(1) $(3): FAIL, see $(2)/$(3)/$(3).log"; exit 1; fi; \
  grep -E '^(banned|spares|macro |macros|supplies|scan|router|global route|eco):' $(2)/$(3)/$(3).log | head -20; \
  echo "$(1) $(3): done in $$(( $$(date +%s) - start )) s"

# Rewrite a stage's hash file only when the content of its inputs changes:
# LEVEL PREFIX STAGE
define derivative_hash
$$($(2))/hash/$(3).sha256: $$($(2)_$(3)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1) $(3): inputs changed"; fi
endef

# Stages, pictures and checks of one derivative: LEVEL PREFIX
define derivative_flow
$(2)_FLOW_HOME := $$($(2))/flow_home
$(2)_FLOW_SDC ?= constraints/flow.sdc

.PHONY: $(1) $(1)-synth $(1)-place $(1)-flow-ci $(1)-image $(1)-layout-image $(1)-check-floorplan $(1)-cells

$(1): $$($(2))/final/$(DESIGN).gds $$($(2))/image/$(DESIGN).png $$($(2))/layout_image/$(DESIGN).png

$(2)_synth_inputs := $$($(2)_SOURCES_INPUTS) tools/synth.tcl tools/tools.mk $(CONSTRAINTS) $(KIT_UPDATE)/eco/kit.sha256
$(2)_floorplan_inputs := flow/floorplan.tcl flow/scan_replace.tcl flow/pin_order.txt $$($(2)_SETUP) $$($(2))/synth/$(DESIGN).v
$(2)_pdn_inputs := flow/pdn.tcl $$($(2)_SETUP) $$($(2))/floorplan/$(DESIGN).odb
$(2)_scan_inputs := flow/scan_stitch.tcl $$($(2)_SETUP) $$($(2))/pdn/$(DESIGN).odb
$(2)_place_inputs := flow/place.tcl $$($(2)_SETUP) $$($(2))/scan/$(DESIGN).odb
$(2)_image_inputs := flow/image.tcl $$($(2))/place/$(DESIGN).def
$(2)_cts_inputs := flow/cts.tcl $$($(2)_SETUP) $$($(2))/place/$(DESIGN).odb
$(2)_route_inputs := flow/route.tcl $$($(2)_SETUP) $$($(2))/cts/$(DESIGN).odb
$(2)_eco_inputs := flow/eco.tcl $$($(2)_SETUP) $$($(2))/route/$(DESIGN).odb
$(2)_final_inputs := flow/finish.tcl $$($(2)_SETUP) $$($(2))/eco/$(DESIGN).odb
$(2)_gds_inputs := flow/gds.py $(KIT_UPDATE)/eco/kit.sha256 $$($(2))/final/$(DESIGN).def
$(2)_layout_image_inputs := flow/image.tcl $$($(2))/final/$(DESIGN).def

$$(foreach stage,synth floorplan pdn scan place image cts route eco final gds layout_image,$$(eval $$(call derivative_hash,$(1),$(2),$$(stage))))

# Kit copy in a platform folder of its own, for the steps that read the kit
# from FLOW_HOME
$$($(2)_FLOW_HOME)/platforms/asap7: $(KIT_UPDATE)/eco/kit.sha256
	@mkdir -p $$(@D)
	@ln -sfn $$(abspath $$($(2)_KIT)) $$@

# Synthesis with the kit copy
$(1)-synth: $$($(2))/synth/$(DESIGN).v
$$($(2))/synth/$(DESIGN).v: $$($(2))/hash/synth.sha256 $$($(2)_SOURCES_DONE) $$($(2)_FLOW_HOME)/platforms/asap7
	$$(call derivative_run,$(1),$$($(2)),synth,$$($(2)_ENV),FLOW_HOME=$$(abspath $$($(2)_FLOW_HOME)) $(SYNTHESIZE) \
	  $$($(2))/synth $$($(2)_FLOW_SDC) $$($(2)_RTL))
	@awk 'FILENAME == ARGV[1] { sub(/#.*/, ""); if (NF) banned[$$$$1]; next } ($$$$1 in banned) { print "banned: " $$$$1 " " $$$$2; found++ } \
	  END { exit found > 0 }' $$($(2)_KIT)/banned_cells.txt $$@ \
	  || { echo "$(1) synth: FAIL, the netlist holds a banned cell"; rm -f $$@; exit 1; }
	@echo "$(1) synth: no banned cell in the netlist"

# Floorplan, macros, pins, taps and the scan flop swap
$$($(2))/floorplan/$(DESIGN).odb: $$($(2))/hash/floorplan.sha256
	$$(call derivative_run,$(1),$$($(2)),floorplan,$$($(2)_ENV),$(LAYOUT) flow/floorplan.tcl)
$$($(2))/floorplan/$(DESIGN).def: $$($(2))/floorplan/$(DESIGN).odb

# Power grid
$$($(2))/pdn/$(DESIGN).odb: $$($(2))/hash/pdn.sha256
	$$(call derivative_run,$(1),$$($(2)),pdn,$$($(2)_ENV),$(LAYOUT) flow/pdn.tcl)

# First placement and scan chains stitched by location
$$($(2))/scan/$(DESIGN).odb: $$($(2))/hash/scan.sha256
	$$(call derivative_run,$(1),$$($(2)),scan,$$($(2)_ENV),$(LAYOUT) flow/scan_stitch.tcl)
$$($(2))/scan/chains.tsv: $$($(2))/scan/$(DESIGN).odb

# Timing-driven global placement, port buffers, repair and legalization
$(1)-place: $$($(2))/place/$(DESIGN).odb
$$($(2))/place/$(DESIGN).odb: $$($(2))/hash/place.sha256
	$$(call derivative_run,$(1),$$($(2)),place,$$($(2)_ENV),$(LAYOUT) flow/place.tcl)
	@cat $$($(2))/place/reports/wns.rpt $$($(2))/place/reports/tns.rpt $$($(2))/place/reports/hold.rpt
$$($(2))/place/$(DESIGN).def: $$($(2))/place/$(DESIGN).odb

# Picture of the placed layout, cut to eight colors to keep it small
$(1)-image: $$($(2))/image/$(DESIGN).png
$$($(2))/image/$(DESIGN).png: $$($(2))/hash/image.sha256 $$($(2)_FLOW_HOME)/platforms/asap7
	$$(call derivative_run,$(1),$$($(2)),image,$$($(2)_ENV),FLOW_HOME=$$(abspath $$($(2)_FLOW_HOME)) \
	  IMAGE_DEF=$$($(2))/place/$(DESIGN).def IMAGE_PNG=$$($(2))/image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert $$($(2))/image/full.png -colors 8 $$@

# Clock trees, SRAM clocks and repair at the slow and fast corners
$$($(2))/cts/$(DESIGN).odb: $$($(2))/hash/cts.sha256
	$$(call derivative_run,$(1),$$($(2)),cts,$$($(2)_ENV),$(LAYOUT) flow/cts.tcl)

# Global and detailed routing
$$($(2))/route/$(DESIGN).odb: $$($(2))/hash/route.sha256
	$$(call derivative_run,$(1),$$($(2)),route,$$($(2)_ENV),$(LAYOUT) flow/route.tcl)

# Repair of the last violations on the routed layout
$$($(2))/eco/$(DESIGN).odb: $$($(2))/hash/eco.sha256
	$$(call derivative_run,$(1),$$($(2)),eco,$$($(2)_ENV),$(LAYOUT) flow/eco.tcl)

# Fill and final timing on extracted wires
$$($(2))/final/$(DESIGN).odb: $$($(2))/hash/final.sha256
	$$(call derivative_run,$(1),$$($(2)),final,$$($(2)_ENV),$(LAYOUT) flow/finish.tcl)
$$($(2))/final/$(DESIGN).def: $$($(2))/final/$(DESIGN).odb

# GDS with the cells of the kit copy
$$($(2))/final/$(DESIGN).gds: $$($(2))/hash/gds.sha256 $$($(2)_FLOW_HOME)/platforms/asap7
	$$(call derivative_run,$(1),$$($(2)),gds,$$($(2)_ENV),FLOW_HOME=$$(abspath $$($(2)_FLOW_HOME)) \
	  $(KLAYOUT_PYTHON) flow/gds.py $$($(2))/final/$(DESIGN).def $$@)

# Picture of the routed layout
$(1)-layout-image: $$($(2))/layout_image/$(DESIGN).png
$$($(2))/layout_image/$(DESIGN).png: $$($(2))/hash/layout_image.sha256 $$($(2)_FLOW_HOME)/platforms/asap7
	$$(call derivative_run,$(1),$$($(2)),layout_image,$$($(2)_ENV),FLOW_HOME=$$(abspath $$($(2)_FLOW_HOME)) \
	  IMAGE_DEF=$$($(2))/final/$(DESIGN).def IMAGE_PNG=$$($(2))/layout_image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert $$($(2))/layout_image/full.png -colors 8 $$@

# Cells by unit and the SLVT share, after synthesis and after placement
$(1)-cells: $$($(2))/synth/$(DESIGN).v $$($(2))/place/$(DESIGN).odb
	CELL_SOURCE=$$($(2))/synth/$(DESIGN).v CELL_REPORT=$$($(2))/synth/cells.rpt $$($(2)_ENV) \
	  timeout 600 $(LAYOUT) flow/cell_report.tcl > $$($(2))/synth/cells.log 2>&1 || { tail -20 $$($(2))/synth/cells.log; exit 1; }
	CELL_SOURCE=$$($(2))/place/$(DESIGN).odb CELL_REPORT=$$($(2))/place/cells.rpt $$($(2)_ENV) \
	  timeout 600 $(LAYOUT) flow/cell_report.tcl > $$($(2))/place/cells.log 2>&1 || { tail -20 $$($(2))/place/cells.log; exit 1; }
	@echo "== $(1) cells after synthesis"; cat $$($(2))/synth/cells.rpt
	@echo "== $(1) cells after placement"; cat $$($(2))/place/cells.rpt

# Floorplan and scan check on the placement
$(1)-check-floorplan: $$($(2))/floorplan/$(DESIGN).def $$($(2))/place/$(DESIGN).def
	env $$($(2)_ENV) timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl

# The flow through placement, failing on any constraint that matches nothing
$(1)-flow-ci: $(1)-place $(1)-image $(1)-cells
	@echo "== $(1): constraints that match nothing"
	@for log in $$($(2))/synth/synth.log $$($(2))/floorplan/floorplan.log $$($(2))/pdn/pdn.log \
	    $$($(2))/scan/scan.log $$($(2))/place/place.log; do \
	  test -s $$$$log || { echo "$(1)-flow-ci: FAIL, $$$$log is missing"; exit 1; }; \
	done
	@if grep -E '$(UNMATCHED_SYNTHESIS)' $$($(2))/synth/synth.log; then \
	  echo "$(1)-flow-ci: FAIL, synthesis read a constraint that matches nothing"; exit 1; fi
	@if grep -E '$(UNMATCHED_LAYOUT)' $$($(2))/floorplan/floorplan.log $$($(2))/pdn/pdn.log \
	    $$($(2))/scan/scan.log $$($(2))/place/place.log; then \
	  echo "$(1)-flow-ci: FAIL, the layout read a constraint that matches nothing"; exit 1; fi
	@echo "$(1)-flow-ci: PASS"
endef
