# Checks of the spare-cell base

SPARE_STAGE := $(SPARE:build/%=%)
SPARE_CHECKS := $(CHECKS)/spare
SPARE_VIEWS := $(HANDOFF)/views/spare
SPARE_HANDOFF := $(HANDOFF)/spare
SPARE_EQUIV_ENV := EQUIV_DESIGN=$(SPARE_DESIGN) EQUIV_STAGES=$(SPARE)/synth/stages
SPARE_PLACE_CHAINS := $(SPARE)/scan/chains.tsv
SPARE_FINAL_CHAINS := $(SPARE)/cts/chains.tsv
SPARE_HANDOFF_REFERENCE := $(COMPACT_HANDOFF)
SPARE_HANDOFF_MODE :=

$(eval $(call derivative_checks,spare,SPARE))

.PHONY: check-spares check-spares-fault spare-stage-fault check-clocks-spare-fault

# The chains are restitched in the tree stage
$(SPARE_FINAL_CHAINS): $(SPARE)/cts/$(DESIGN).odb

# Distance from every register to the nearest spare of each kind, and an
# island in every unit
SPARE_KINDS := NAND2,NOR2,AND2,OR2,XOR2,XNOR2,AOI21,AOI22,OAI21,OAI22,AO22,INV,BUFx2,BUFx4
SPARE_LIMIT_UM := 25
SPARE_LEFS := $(foreach vt,L R SL,$(SPARE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(VIEW_SRAMS),$(SPARE_KIT)/lef/$(sram).lef)
check_spares = timeout 600 $(PYTHON) scripts/check_spares.py --def $(1) --lef $(SPARE_LEFS) --chains $(or $(2),$(SPARE_FINAL_CHAINS)) \
  --kinds $(SPARE_KINDS) --gate-limit $(SPARE_LIMIT_UM) --flop-limit $(SPARE_LIMIT_UM)

check-spares: $(SPARE)/final/$(DESIGN).def $(SPARE_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(SPARE_CHECKS)
	@$(call check_spares,$<) > $(SPARE_CHECKS)/spares.log 2>&1; status=$$?; cat $(SPARE_CHECKS)/spares.log; [ $$status -eq 0 ]

# The same on a copy without the islands west of 60 um must fail on
# distance
check-spares-fault: $(SPARE)/final/$(DESIGN).def $(SPARE_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(SPARE_CHECKS)/fault
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 ~ /^spare_/ { if (match($$0, /\( [0-9]+ /) && substr($$0, RSTART + 2, RLENGTH - 3) + 0 < 60000) { sub(/spare_/, "removed_", $$2); $$0 = "    " $$0; count++ } } \
	  { print } END { if (!count) exit 1 }' $< > $(SPARE_CHECKS)/fault/west.def \
	  || { echo "check-spares-fault: FAIL, no spare was removed"; exit 1; }
	@if $(call check_spares,$(SPARE_CHECKS)/fault/west.def) > $(SPARE_CHECKS)/fault/spares.log 2>&1; then \
	  cat $(SPARE_CHECKS)/fault/spares.log; echo "check-spares-fault: FAIL, the check passed without the west islands"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(SPARE_CHECKS)/fault/spares.log
	@grep -qE '^FAIL: +NAND2 ' $(SPARE_CHECKS)/fault/spares.log && grep -qE '^FAIL: +SDFH on clk ' $(SPARE_CHECKS)/fault/spares.log \
	  || { echo "check-spares-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-spares-fault: PASS, the check caught the registers far from any spare"

# The stage check on a placement with one spare moved by a site and one
# revision tie removed must stop on both
spare-stage-fault: $(SPARE)/place/$(DESIGN).odb
	@mkdir -p $(SPARE_CHECKS)/fault
	@printf '%s\n' 'source flow/common.tcl' 'read_platform' 'read_db $$build/place/$$design.odb' \
	  'set block [ord::get_db_block]' 'set spare [$$block findInst spare_c0_0]' \
	  'lassign [$$spare getLocation] x y' '$$spare setPlacementStatus PLACED' '$$spare setLocation [expr {$$x + 54}] $$y' \
	  'set tie [$$block findInst {u_stream_rx.u_revision.g_bit[3].u_high}]' '$$tie setDoNotTouch 0' \
	  'odb::dbInst_destroy $$tie' 'check_spares fault' \
	  > $(SPARE_CHECKS)/fault/stage.tcl
	@if env $(SPARE_ENV) timeout 600 $(LAYOUT) $(SPARE_CHECKS)/fault/stage.tcl > $(SPARE_CHECKS)/fault/stage.log 2>&1; then \
	  tail -5 $(SPARE_CHECKS)/fault/stage.log; echo "spare-stage-fault: FAIL, the stage check passed"; exit 1; fi
	@grep -E '^spares: ' $(SPARE_CHECKS)/fault/stage.log | head -4
	@grep -q '^spares: spare_c0_0 is ' $(SPARE_CHECKS)/fault/stage.log \
	  && grep -q '^spares: 15 revision ties, 16 listed, 16 expected' $(SPARE_CHECKS)/fault/stage.log \
	  && grep -q 'spares: 3 faults at stage fault' $(SPARE_CHECKS)/fault/stage.log \
	  || { tail -5 $(SPARE_CHECKS)/fault/stage.log; echo "spare-stage-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "spare-stage-fault: PASS, the stage check stopped on the moved spare and the missing tie"

# Spare map, a hand-off view
handoff-spare: $(SPARE_HANDOFF)/$(DESIGN)_spares.tsv
$(SPARE_HANDOFF)/$(DESIGN)_spares.tsv: $(SPARE_HANDOFF)/done $(SPARE)/final/$(DESIGN).def $(SPARE_FINAL_CHAINS) scripts/check_spares.py
	@mkdir -p $(SPARE_CHECKS)
	@$(call check_spares,$(SPARE)/final/$(DESIGN).def) --map $@.new > $(SPARE_CHECKS)/map.log 2>&1 \
	  || { cat $(SPARE_CHECKS)/map.log; rm -f $@.new; echo "spare map: FAIL, the spare check failed"; exit 1; }
	@mv $@.new $@
	@tail -2 $(SPARE_CHECKS)/map.log | head -1

# The clock check at FF with a hold aim of 50 ps must fail on hold in both
# modes
check-clocks-spare-fault: $(SPARE_VIEWS)/done scripts/check_clocks.tcl
	@mkdir -p $(SPARE_CHECKS)/fault
	@if env $(SPARE_ENV) CHECK_HOLD_AIM=50 CHECK_CORNER=FF CHECK_SPEF=$(SPARE_VIEWS)/$(DESIGN)_FF.spef \
	    CHECK_REPORT=$(SPARE_CHECKS)/fault/clocks_FF.rpt timeout 900 $(LAYOUT) scripts/check_clocks.tcl \
	    > $(SPARE_CHECKS)/fault/clocks.log 2>&1; then \
	  tail -3 $(SPARE_CHECKS)/fault/clocks.log; echo "check-clocks-spare-fault: FAIL, the check passed a 50 ps hold aim"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(SPARE_CHECKS)/fault/clocks.log
	@[ $$(grep -cE '^FAIL: hold (func|shift) FF: worst .* under the aim of 50.0 ps' $(SPARE_CHECKS)/fault/clocks.log) -eq 2 ] \
	  && grep -qE '^[0-9]+ passed, 2 failed$$' $(SPARE_CHECKS)/fault/clocks.log \
	  || { echo "check-clocks-spare-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-clocks-spare-fault: PASS, the check caught hold under the aim"

# A metal change of revision bit 3: the final netlist with the bit moved to
# its other tie must read ID 0xFD500009 in gate simulation and equal the RTL
# with revision 0x09. Read against 0xFD500001 it must fail, naming the value
# that it read.
REVISION_FLIP := $(SPARE_CHECKS)/revision
$(REVISION_FLIP)/design.json: $(SPARE_SOURCES_DONE)
	@rm -rf $(REVISION_FLIP)/src
	@mkdir -p $(REVISION_FLIP)
	@cp -r $(SPARE_SOURCES) $(REVISION_FLIP)/src
	@sed -i "s/localparam logic \[7:0\]  REVISION   = 8'h01;/localparam logic [7:0]  REVISION   = 8'h09;/" $(REVISION_FLIP)/src/rtl/stream_rx.sv
	@grep -q "REVISION   = 8'h09;" $(REVISION_FLIP)/src/rtl/stream_rx.sv || { echo "revision: FAIL, the RTL copy was not changed"; exit 1; }
	@$(PYTHON) -c "import json; design = json.load(open('$(SPARE_DESIGN)')); \
	  design['files'] = [name.replace('$(SPARE_SOURCES)/', '$(REVISION_FLIP)/src/', 1) for name in design['files']]; \
	  json.dump(design, open('$@', 'w'), indent=2)"

# Synthesis of the copy gives the proof its hints
$(REVISION_FLIP)/synth/$(DESIGN).v: $(REVISION_FLIP)/design.json $(SPARE_FLOW_HOME)/platforms/asap7
	$(call derivative_run,revision,$(REVISION_FLIP),synth,$(SPARE_ENV),FLOW_HOME=$(abspath $(SPARE_FLOW_HOME)) $(SYNTHESIZE) \
	  $(REVISION_FLIP)/synth constraints/flow.sdc $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(REVISION_FLIP)/design.json'))['files']))" 2>/dev/null))

# ID read of a final netlist in gate simulation
REVISION_TB := tests/revision/revision_tb.sv
REVISION_READ := $(CHECKS)/revision_read
REVISION_BIT3 := $(REVISION_FLIP)/final_bit3.v

# Write the cell models of NETLIST and the file list with the expected ID
# (revision_files NETLIST EXPECT OUT_DIR, EXPECT in hex without 0x)
define revision_files
@mkdir -p $(3)
@$(PYTHON) scripts/liberty_models.py --netlist $(1) $(addprefix --liberty ,$(CELL_LIBERTY)) --skip 'fakeram*' \
  --out $(3)/models.v > $(3)/models.log 2>&1 || { cat $(3)/models.log; echo "revision: FAIL, no cell models of $(1)"; exit 1; }
@printf '%s\n' $(3)/models.v $(MACRO_MODELS) $(1) $(REVISION_TB) +expect_id=$(2) > $(3)/files.f
endef

# Read the ID of NETLIST, which must be EXPECT
# (revision_read NETLIST EXPECT OUT_DIR)
define revision_read
$(call revision_files,$(1),$(2),$(3))
@echo "== ID read of $(1), expecting 0x$(2)"
@tools/fourstate.sh $(3)/files.f revision_tb > $(3)/run.log 2>&1; status=$$?; cat $(3)/run.log; exit $$status
endef

# Read the ID of NETLIST against the wrong EXPECT, which must fail by
# naming READ
# (revision_read_fault NETLIST EXPECT READ OUT_DIR)
define revision_read_fault
$(call revision_files,$(1),$(2),$(4))
@echo "== ID read of $(1), expecting 0x$(2), which must fail with 0x$(3)"
@if tools/fourstate.sh $(4)/files.f revision_tb > $(4)/run.log 2>&1; then \
  cat $(4)/run.log; echo "revision: FAIL, the read passed against 0x$(2) where 0x$(3) is due"; exit 1; fi
@grep -E '^(revision|fourstate): ' $(4)/run.log
@grep -qx 'revision: FAIL: ID read 0x$(3) expected 0x$(2)' $(4)/run.log \
  || { echo "revision: FAIL, the read failed for another reason"; exit 1; }
@echo "revision: PASS, the read named 0x$(3) in place of 0x$(2)"
endef

.PHONY: revision-read-spare revision-metal revision-metal-fault

# Base netlist, revision 0x01
revision-read-spare: $(CHECKS)/netlist/$(SPARE_STAGE)/final.v $(REVISION_TB) scripts/liberty_models.py
	$(call revision_read,$<,FD500001,$(REVISION_READ)/spare)

# Copy of the base netlist with revision bit 3 moved to its other tie
$(REVISION_BIT3): $(CHECKS)/netlist/$(SPARE_STAGE)/final.v scripts/netlist_fault.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_fault.py move-revision-bit $< $@ --bit 3

# The moved copy must read revision 0x09, and must still equal the RTL with
# revision 0x09, so that the move changed nothing else
revision-metal: $(REVISION_BIT3) $(REVISION_TB) scripts/liberty_models.py $(REVISION_FLIP)/synth/$(DESIGN).v
	$(call revision_read,$<,FD500009,$(REVISION_READ)/spare_bit3)
	EQUIV_DESIGN=$(REVISION_FLIP)/design.json EQUIV_STAGES=$(REVISION_FLIP)/synth/stages \
	  tools/equiv.sh $< $(CHECKS)/equiv/revision_metal

# The moved copy read against revision 0x01 must fail, naming 0x09
revision-metal-fault: $(REVISION_BIT3) $(REVISION_TB) scripts/liberty_models.py
	$(call revision_read_fault,$<,FD500001,FD500009,$(REVISION_READ)/spare_bit3_fault)

# Picture of the spare islands and the revision ties, highlighted among the
# other cells
.PHONY: spare-map-image
spare-map-image: $(SPARE)/image/spares.png
$(SPARE)/image/spares.png: eco/image.tcl $(SPARE)/final/$(DESIGN).def $(SPARE)/floorplan/$(DESIGN).odb $(SPARE_FLOW_HOME)/platforms/asap7
	@mkdir -p $(@D)
	@perl -F'\t' -lane 'next if $$. == 1; ($$name = $$F[2]) =~ s/\\/\\\\/g; print $$name' $(SPARE)/floorplan/spares.tsv > $(@D)/spares.txt
	FLOW_HOME=$(abspath $(SPARE_FLOW_HOME)) IMAGE_DEF=$(SPARE)/final/$(DESIGN).def \
	  IMAGE_ADDED=$(@D)/spares.txt IMAGE_PNG=$(@D)/spares_full.png \
	  timeout 300 openroad -no_init -gui eco/image.tcl > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	@grep '^image:' $(@D)/spares.log
	convert $(@D)/spares_full.png -colors 16 $@
