# Feldspar-DPD build

DESIGN := feldspar_dpd
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export QT_QPA_PLATFORM := offscreen

DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SETUP := flow/common.tcl flow/settings.tcl $(CONSTRAINTS) tools/tools.mk

include tools/tools.mk
include tests/tests.mk

.DEFAULT_GOAL := all

.PHONY: all synth floorplan pdn scan place image cells flow-ci early \
        check-floorplan check-floorplan-fault ci ci-signoff tool-versions clean-flow \
        cts route eco finish gds layout-image views
.DELETE_ON_ERROR:

all: place image cells finish gds views kit-update functional functional-image handoff

# Inputs of each stage. A stage runs again when the content of its inputs
# changes, since its hash file is rewritten only then.
synth_inputs := design.json $(DESIGN_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
floorplan_inputs := flow/floorplan.tcl flow/scan_replace.tcl $(FLOW_SETUP) build/synth/$(DESIGN).v
pdn_inputs := flow/pdn.tcl $(FLOW_SETUP) build/floorplan/$(DESIGN).odb
scan_inputs := flow/scan_stitch.tcl $(FLOW_SETUP) build/pdn/$(DESIGN).odb
place_inputs := flow/place.tcl $(FLOW_SETUP) build/scan/$(DESIGN).odb
image_inputs := flow/image.tcl build/place/$(DESIGN).def
cts_inputs := flow/cts.tcl $(FLOW_SETUP) build/place/$(DESIGN).odb
route_inputs := flow/route.tcl $(FLOW_SETUP) build/cts/$(DESIGN).odb
eco_inputs := flow/eco.tcl $(FLOW_SETUP) build/route/$(DESIGN).odb
final_inputs := flow/finish.tcl $(FLOW_SETUP) build/eco/$(DESIGN).odb
gds_inputs := flow/gds.py build/final/$(DESIGN).def
layout_image_inputs := flow/image.tcl build/final/$(DESIGN).def

define stage_hash
build/$(1)/inputs.sha256: $$($(1)_inputs) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$($(1)_inputs) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,synth floorplan pdn scan place image cts route eco final gds layout_image,$(eval $(call stage_hash,$(stage))))

FORCE:

# Run one stage into its folder, and show the end of its log if it fails
STAGE_TIMEOUT := 3600
run_stage = @echo "== $(1)"; \
  start=$$(date +%s); \
  if ! timeout $(STAGE_TIMEOUT) $(2) > build/$(1)/$(1).log 2>&1; then tail -30 build/$(1)/$(1).log; echo "$(1): FAIL, see build/$(1)/$(1).log"; exit 1; fi; \
  echo "$(1): done in $$(( $$(date +%s) - start )) s"

# Synthesis
synth: build/synth/$(DESIGN).v
build/synth/$(DESIGN).v: build/synth/inputs.sha256
	$(call run_stage,synth,$(SYNTHESIZE) build/synth constraints/flow.sdc $(DESIGN_FILES))

# Floorplan, macros, pins, taps and the scan flop swap
floorplan: build/floorplan/$(DESIGN).odb
build/floorplan/$(DESIGN).odb: build/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

# Power grid
pdn: build/pdn/$(DESIGN).odb
build/pdn/$(DESIGN).odb: build/pdn/inputs.sha256
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)

# First placement and scan chains stitched by location
scan: build/scan/$(DESIGN).odb
build/scan/$(DESIGN).odb: build/scan/inputs.sha256
	$(call run_stage,scan,$(LAYOUT) flow/scan_stitch.tcl)

# Timing-driven global placement, port buffers, repair and legalization
place: build/place/$(DESIGN).odb
build/place/$(DESIGN).odb: build/place/inputs.sha256
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)
build/place/$(DESIGN).def: build/place/$(DESIGN).odb

# Picture of the placed layout, cut to eight colors to keep it small
image: build/image/$(DESIGN).png
build/image/$(DESIGN).png: build/image/inputs.sha256
	$(call run_stage,image,env IMAGE_DEF=build/place/$(DESIGN).def IMAGE_PNG=build/image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert build/image/full.png -colors 8 $@

# Clock trees, SRAM clocks and repair at the slow and fast corners
cts: build/cts/$(DESIGN).odb
build/cts/$(DESIGN).odb: build/cts/inputs.sha256
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)
build/cts/$(DESIGN).def: build/cts/$(DESIGN).odb

# Global and detailed routing
route: build/route/$(DESIGN).odb
build/route/$(DESIGN).odb: build/route/inputs.sha256
	$(call run_stage,route,$(LAYOUT) flow/route.tcl)
build/route/$(DESIGN).def: build/route/$(DESIGN).odb

# Repair of the last violations on the routed layout
eco: build/eco/$(DESIGN).odb
build/eco/$(DESIGN).odb: build/eco/inputs.sha256
	$(call run_stage,eco,$(LAYOUT) flow/eco.tcl)
build/eco/$(DESIGN).def: build/eco/$(DESIGN).odb

# Fill and final timing on extracted wires
finish: build/final/$(DESIGN).odb
build/final/$(DESIGN).odb: build/final/inputs.sha256
	$(call run_stage,final,$(LAYOUT) flow/finish.tcl)
build/final/$(DESIGN).def: build/final/$(DESIGN).odb

# GDS of the final layout, merged with the cells' GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds: build/final/$(DESIGN).gds
build/final/$(DESIGN).gds: build/gds/inputs.sha256
	$(call run_stage,gds,$(KLAYOUT_PYTHON) flow/gds.py build/final/$(DESIGN).def $@)

# Picture of the routed layout, cut to eight colors to keep it small
layout-image: build/layout_image/$(DESIGN).png
build/layout_image/$(DESIGN).png: build/layout_image/inputs.sha256
	$(call run_stage,layout_image,env IMAGE_DEF=build/final/$(DESIGN).def IMAGE_PNG=build/layout_image/full.png timeout 300 openroad -no_init -exit flow/image.tcl)
	convert build/layout_image/full.png -colors 8 $@

# Hand-off views of both closures
include flow/views.mk

# Cells by unit and the SLVT share, after synthesis and after placement
cells: build/synth/$(DESIGN).v build/place/$(DESIGN).odb
	CELL_SOURCE=build/synth/$(DESIGN).v CELL_REPORT=build/synth/cells.rpt timeout 600 $(LAYOUT) flow/cell_report.tcl > build/synth/cells.log 2>&1 || { tail -20 build/synth/cells.log; exit 1; }
	CELL_SOURCE=build/place/$(DESIGN).odb CELL_REPORT=build/place/cells.rpt timeout 600 $(LAYOUT) flow/cell_report.tcl > build/place/cells.log 2>&1 || { tail -20 build/place/cells.log; exit 1; }
	@echo "== cells after synthesis"; cat build/synth/cells.rpt
	@echo "== cells after placement"; cat build/place/cells.rpt

# The flow through placement, failing on any constraint that matches nothing.
# Unconstrained endpoints, illegal macros and open supplies stop the place
# stage itself.
flow-ci: place image cells
	@echo "== constraints that match nothing"
	@for log in build/synth/synth.log build/floorplan/floorplan.log build/pdn/pdn.log build/scan/scan.log build/place/place.log; do \
	  test -s $$log || { echo "flow-ci: FAIL, $$log is missing"; exit 1; }; \
	done
	@if grep -E '$(UNMATCHED_SYNTHESIS)' build/synth/synth.log; then echo "flow-ci: FAIL, synthesis read a constraint that matches nothing"; exit 1; fi
	@if grep -E '$(UNMATCHED_LAYOUT)' build/floorplan/floorplan.log build/pdn/pdn.log build/scan/scan.log build/place/place.log; then \
	  echo "flow-ci: FAIL, the layout read a constraint that matches nothing"; exit 1; fi
	@cat build/place/reports/wns.rpt build/place/reports/tns.rpt
	@echo "flow-ci: PASS"

# Constraints and taps on the placed layout
early: build/place/$(DESIGN).def
	timeout 1800 signoff run signoff/$(DESIGN).toml --early build/place/$(DESIGN).def --out build/early

# The project's floorplan and scan check
check-floorplan: build/floorplan/$(DESIGN).odb build/place/$(DESIGN).def
	timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl

# The same check on a copy with coef turned R90 (W in DEF) must fail
check-floorplan-fault: build/place/$(DESIGN).def
	@mkdir -p build/check_fault
	sed -E 's/^( +- coef\.u_ram fakeram7_64x28 \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+/\1 W/' build/place/$(DESIGN).def > build/check_fault/$(DESIGN).def
	@grep -q "coef.u_ram fakeram7_64x28 + FIXED ( [0-9]* [0-9]* ) W" build/check_fault/$(DESIGN).def || { echo "check-floorplan-fault: FAIL, coef was not turned"; exit 1; }
	@if CHECK_PLACED_DEF=build/check_fault/$(DESIGN).def timeout 600 openroad -no_init -exit scripts/check_floorplan.tcl > build/check_fault/check.log 2>&1; then \
	  cat build/check_fault/check.log; echo "check-floorplan-fault: FAIL, the check passed a turned macro"; exit 1; fi
	@grep "FAIL: coef.u_ram is placed R90" build/check_fault/check.log || { cat build/check_fault/check.log; echo "check-floorplan-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-floorplan-fault: PASS, the check caught the turned macro"

# Sign-off subsets that CI runs on every landing
# The frozen RTL's coverage and mutants run in make signoff alone, because
# its RTL and testbench no longer change and CI also runs those of the
# patched RTL.
ci-signoff:
	timeout 3600 signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/ci

# The functional ECO's configuration reads its corners from the kit copy
.PHONY: ci-signoff-functional
ci-signoff-functional: functional-sources kit
	timeout 3600 signoff run signoff/$(DESIGN)_eco2.toml -j $(SIGNOFF_JOBS_FUNCTIONAL) --only lock,design,bench,coverage,mutants --out build/signoff/ci_functional

# The status queue repair's configuration reads its design file, and its
# testbench runs on its RTL, the runs of rejected beats among them
.PHONY: ci-signoff-queue
ci-signoff-queue: queue-sources kit
	timeout 3600 signoff run signoff/$(DESIGN)_queue.toml -j $(SIGNOFF_JOBS_FUNCTIONAL) --only lock,design,bench --out build/signoff/ci_queue

# Every CI step, run through even after a failure
ci:
	bash scripts/ci.sh

tool-versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf build/synth build/floorplan build/pdn build/scan build/place build/image build/early build/check_fault \
	  build/cts build/route build/eco build/final build/gds build/layout_image build/views \
	  build/kit_update build/kit_work build/handoff build/eco2 build/eco_fault build/functional_fault build/checks

# Late kit update
include eco/kit.mk
include eco/eco.mk
include eco/functional.mk
include flow/derivative.mk
include flow/compact.mk
include flow/spare.mk
include eco/metal.mk
include flow/fast.mk
include flow/queue.mk
include eco/checks.mk

# Equivalence, scan shift and four-state netlist checks
include tests/checks.mk
include tests/signoff.mk
include tests/derivative.mk
include tests/compact.mk
include tests/spare.mk
include tests/metal.mk
include tests/queue.mk
include tests/fast.mk

# Testbench of the functional ECO on the frozen RTL
include tests/functional.mk

