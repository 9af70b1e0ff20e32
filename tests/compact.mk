# Checks of the compact derivative

COMPACT_STAGE := $(COMPACT:build/%=%)
COMPACT_CHAINS := $(COMPACT)/scan/chains.tsv
COMPACT_CHECKS := $(CHECKS)/compact
COMPACT_VIEWS := $(HANDOFF)/views/compact
COMPACT_HANDOFF := $(HANDOFF)/compact
COMPACT_EQUIV_ENV := EQUIV_DESIGN=$(FUNCTIONAL_DESIGN) EQUIV_STAGES=$(COMPACT)/synth/stages

.PHONY: compact-early equiv-compact-place equiv-compact-final equiv-compact-fault scan-sim-compact-place \
  scan-sim-compact scan-sim-compact-fault xprop-compact compact-check-floorplan-fault signoff-command-compact \
  check-clocks-compact check-targets-compact check-eco-compact check-handoff-compact handoff-compact \
  compact-banned-fault check-eco-compact-fault check-handoff-compact-fault

# Constraints and taps on the derivative's placement
compact-early: $(COMPACT)/place/$(DESIGN).def functional-sources
	timeout 1800 signoff run signoff/$(DESIGN)_compact.toml --early $(COMPACT)/place/$(DESIGN).def --out build/early_compact

# The floorplan check on a copy with coef turned R90 must fail on it
compact-check-floorplan-fault: $(COMPACT)/floorplan/$(DESIGN).def $(COMPACT)/place/$(DESIGN).def
	@mkdir -p $(COMPACT_CHECKS)/fault
	sed -E 's/^( +- coef\.u_ram fakeram7_64x28 \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+/\1 W/' $(COMPACT)/place/$(DESIGN).def \
	  > $(COMPACT_CHECKS)/fault/place_turned.def
	@grep -q "coef.u_ram fakeram7_64x28 + FIXED ( [0-9]* [0-9]* ) W" $(COMPACT_CHECKS)/fault/place_turned.def \
	  || { echo "compact-check-floorplan-fault: FAIL, coef was not turned"; exit 1; }
	@if env $(COMPACT_ENV) CHECK_PLACED_DEF=$(COMPACT_CHECKS)/fault/place_turned.def timeout 600 openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(COMPACT_CHECKS)/fault/floorplan.log 2>&1; then \
	  cat $(COMPACT_CHECKS)/fault/floorplan.log; echo "compact-check-floorplan-fault: FAIL, the check passed a turned macro"; exit 1; fi
	@grep "FAIL: coef.u_ram is placed R90" $(COMPACT_CHECKS)/fault/floorplan.log \
	  || { cat $(COMPACT_CHECKS)/fault/floorplan.log; echo "compact-check-floorplan-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "compact-check-floorplan-fault: PASS, the check caught the turned macro"

# Equivalence of the placed and the final netlist to the patched RTL, with
# the hints of the derivative's own synthesis
equiv-compact-place: $(CHECKS)/netlist/$(COMPACT_STAGE)/place.v functional-sources $(COMPACT)/synth/$(DESIGN).v
	$(COMPACT_EQUIV_ENV) tools/equiv.sh $< $(CHECKS)/equiv/compact_place

equiv-compact-final: $(CHECKS)/netlist/$(COMPACT_STAGE)/final.v functional-sources $(COMPACT)/synth/$(DESIGN).v
	$(COMPACT_EQUIV_ENV) tools/equiv.sh $< $(CHECKS)/equiv/compact_final

# The same proof on a copy of the placed netlist with one inverter made a
# buffer must find the difference
equiv-compact-fault: $(CHECKS)/netlist/$(COMPACT_STAGE)/place.v functional-sources $(COMPACT)/synth/$(DESIGN).v
	@mkdir -p $(COMPACT_CHECKS)/fault
	$(PYTHON) scripts/netlist_fault.py drop-inverter $< $(COMPACT_CHECKS)/fault/place_inverter.v
	@{ $(COMPACT_EQUIV_ENV) tools/equiv.sh $(COMPACT_CHECKS)/fault/place_inverter.v $(CHECKS)/equiv/compact_fault; \
	  echo $$? > $(COMPACT_CHECKS)/fault/equiv.status; } | tee $(COMPACT_CHECKS)/fault/equiv.log; \
	status=$$(cat $(COMPACT_CHECKS)/fault/equiv.status); \
	if [ $$status -ne 1 ]; then echo "equiv-compact-fault: FAIL, the proof ended with $$status, not with a difference"; exit 1; fi; \
	grep -q '^equiv: differs at ' $(COMPACT_CHECKS)/fault/equiv.log \
	  || { echo "equiv-compact-fault: FAIL, the proof named no differing output"; exit 1; }; \
	echo "equiv-compact-fault: PASS, the proof found the buffer in place of the inverter"

# Scan shift through every chain of the placed and of the final netlist
scan-sim-compact-place:
	$(PART_MAKE) scan-sim SCAN_STAGE=$(COMPACT_STAGE)/place SCAN_CHAINS=$(COMPACT_CHAINS)

scan-sim-compact:
	$(PART_MAKE) scan-sim SCAN_STAGE=$(COMPACT_STAGE)/final SCAN_CHAINS=$(COMPACT_CHAINS)

scan-sim-compact-fault:
	$(PART_MAKE) scan-sim-fault SCAN_STAGE=$(COMPACT_STAGE)/place SCAN_CHAINS=$(COMPACT_CHAINS)

# Four-state reset check on the final netlist, whose chains end on scan_out
$(CHECKS)/xprop_compact/files.f: $(CHECKS)/models/$(COMPACT_STAGE)/final.v $(CHECKS)/netlist/$(COMPACT_STAGE)/final.v
	@mkdir -p $(@D)
	printf '%s\n' $< $(MACRO_MODELS) $(CHECKS)/netlist/$(COMPACT_STAGE)/final.v tests/xprop/xprop_tb.sv +stitched_scan > $@

xprop-compact: $(CHECKS)/xprop_compact/files.f
	tools/fourstate.sh $< xprop_tb

# Stage checks of the banned cells with a list that also bans the design's
# own scan flop must stop on it
BANNED_FAULT_CELL := SDFHx1_ASAP7_75t_L
compact-banned-fault: $(COMPACT)/place/$(DESIGN).odb
	@mkdir -p $(COMPACT_CHECKS)/fault
	@{ cat $(COMPACT_KIT)/banned_cells.txt; echo "$(BANNED_FAULT_CELL) fault run"; } > $(COMPACT_CHECKS)/fault/banned_cells.txt
	@printf '%s\n' 'source flow/common.tcl' 'read_platform' 'read_db $$build/place/$$design.odb' 'check_banned' \
	  > $(COMPACT_CHECKS)/fault/banned.tcl
	@if env $(COMPACT_ENV) FLOW_BANNED=$(COMPACT_CHECKS)/fault/banned_cells.txt timeout 600 $(LAYOUT) \
	    $(COMPACT_CHECKS)/fault/banned.tcl > $(COMPACT_CHECKS)/fault/banned.log 2>&1; then \
	  tail -5 $(COMPACT_CHECKS)/fault/banned.log; echo "compact-banned-fault: FAIL, the stage check passed a banned cell"; exit 1; fi
	@grep -E '^banned: ' $(COMPACT_CHECKS)/fault/banned.log | head -3
	@grep -qE '[0-9]+ instances of banned cells' $(COMPACT_CHECKS)/fault/banned.log \
	  && grep -q '^banned: .* is $(BANNED_FAULT_CELL)$$' $(COMPACT_CHECKS)/fault/banned.log \
	  || { tail -5 $(COMPACT_CHECKS)/fault/banned.log; echo "compact-banned-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "compact-banned-fault: PASS, the stage check stopped on the banned scan flop"

# The sign-off command on the derivative, with the functional ECO's cores,
# since it builds the same patched testbench
signoff-command-compact: functional-sources compact
	$(call signoff_command,$(DESIGN)_compact,build/signoff/$(DESIGN)_compact,$(SIGNOFF_JOBS_FUNCTIONAL))

# Clock trees at every corner and mode, on the parasitics of its views
check-clocks-compact: $(COMPACT_VIEWS)/done scripts/check_clocks.tcl
	$(call check_clocks,$(COMPACT_ENV),$(COMPACT_VIEWS),$(COMPACT_CHECKS)/clocks)

# Targets of the final layout, 62% start included
check-targets-compact: $(COMPACT)/final/$(DESIGN).def $(COMPACT)/floorplan/$(DESIGN).def scripts/check_floorplan.tcl
	@mkdir -p $(COMPACT_CHECKS)
	@rm -f $(COMPACT_CHECKS)/targets.rpt
	@echo "== targets of the derivative's final layout"; \
	start=$$(date +%s); \
	env $(COMPACT_ENV) CHECK_STAGE=final CHECK_TARGETS_REPORT=$(COMPACT_CHECKS)/targets.rpt \
	  timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $(COMPACT_CHECKS)/targets.log 2>&1; \
	status=$$?; \
	grep -E '^(check_floorplan|--|ok:|FAIL|      |[0-9]+ passed)' $(COMPACT_CHECKS)/targets.log; \
	echo "targets: exit $$status in $$(( $$(date +%s) - start )) s"; \
	test -s $(COMPACT_CHECKS)/targets.rpt && cat $(COMPACT_CHECKS)/targets.rpt; \
	[ $$status -eq 0 ] || { grep -q '^[0-9]* passed, [0-9]* failed$$' $(COMPACT_CHECKS)/targets.log || tail -20 $(COMPACT_CHECKS)/targets.log; exit 1; }

# Banned cells of the final layout, which has no start to compare with
check-eco-compact: $(COMPACT)/final/$(DESIGN).def scripts/check_eco.py
	@mkdir -p $(COMPACT_CHECKS)
	@echo "== banned cells of the derivative's final layout"; \
	timeout 600 $(PYTHON) scripts/check_eco.py --banned $(COMPACT_KIT)/banned_cells.txt --final $< \
	  > $(COMPACT_CHECKS)/eco.log 2>&1; status=$$?; cat $(COMPACT_CHECKS)/eco.log; [ $$status -eq 0 ]

# The same on a copy with one flop made its banned SLVT twin must fail
check-eco-compact-fault: $(COMPACT)/final/$(DESIGN).def scripts/check_eco.py
	@mkdir -p $(COMPACT_CHECKS)/fault
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 == "SDFHx1_ASAP7_75t_L" { $$3 = "SDFHx1_ASAP7_75t_SL"; $$0 = "    " $$0; done = 1 } \
	  { print } END { if (!done) exit 1 }' $< > $(COMPACT_CHECKS)/fault/banned.def \
	  || { echo "check-eco-compact-fault: FAIL, no flop was changed"; exit 1; }
	@grep -q '^SDFHx1_ASAP7_75t_SL ' $(COMPACT_KIT)/banned_cells.txt \
	  || { echo "check-eco-compact-fault: FAIL, SDFHx1_ASAP7_75t_SL is not on the kit's list"; exit 1; }
	@if timeout 600 $(PYTHON) scripts/check_eco.py --banned $(COMPACT_KIT)/banned_cells.txt \
	    --final $(COMPACT_CHECKS)/fault/banned.def > $(COMPACT_CHECKS)/fault/eco.log 2>&1; then \
	  cat $(COMPACT_CHECKS)/fault/eco.log; echo "check-eco-compact-fault: FAIL, the check passed a banned flop"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(COMPACT_CHECKS)/fault/eco.log
	@grep -qE '^FAIL: banned instances: 1 \(SDFHx1_ASAP7_75t_SL 1\)' $(COMPACT_CHECKS)/fault/eco.log \
	  && grep -qx '0 passed, 1 failed' $(COMPACT_CHECKS)/fault/eco.log \
	  || { echo "check-eco-compact-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-eco-compact-fault: PASS, the check caught the banned flop"

# Hand-off views, and the ports and pin order against release 1.1's
handoff-compact: $(COMPACT_HANDOFF)/done

check-handoff-compact: $(FUNCTIONAL_HANDOFF)/done $(COMPACT_HANDOFF)/done scripts/check_handoff.tcl
	@{ tclsh scripts/check_handoff.tcl $(FUNCTIONAL_HANDOFF) $(COMPACT_HANDOFF) --new-outline; \
	  echo $$? > $(HANDOFF)/check_compact.status; } | tee $(HANDOFF)/check_compact.log
	@exit $$(cat $(HANDOFF)/check_compact.status)

$(eval $(call closure_views,compact,$(COMPACT),$(COMPACT_KIT),$(COMPACT_VIEWS),$(COMPACT_HANDOFF)))

# The same comparison against a copy of the derivative's pin order with two
# pins of one edge swapped must fail on those two pins
check-handoff-compact-fault: $(FUNCTIONAL_HANDOFF)/done $(COMPACT_HANDOFF)/done scripts/check_handoff.tcl
	@rm -rf $(HANDOFF_FAULT)/compact
	@mkdir -p $(HANDOFF_FAULT)/compact
	@sed -E 's/ $(word 1,$(FAULT_PINS)) / swapped_pin /; s/ $(word 2,$(FAULT_PINS)) / $(word 1,$(FAULT_PINS)) /; s/ swapped_pin / $(word 2,$(FAULT_PINS)) /' \
	  $(COMPACT_HANDOFF)/$(DESIGN)_pins.txt > $(HANDOFF_FAULT)/compact/$(DESIGN)_pins.txt
	@cp $(COMPACT_HANDOFF)/$(DESIGN).lef $(HANDOFF_FAULT)/compact/
	@[ $$(diff $(COMPACT_HANDOFF)/$(DESIGN)_pins.txt $(HANDOFF_FAULT)/compact/$(DESIGN)_pins.txt | grep -c '^>') -eq 2 ] \
	  || { echo "check-handoff-compact-fault: FAIL, the copy does not differ in two lines"; exit 1; }
	@if tclsh scripts/check_handoff.tcl $(FUNCTIONAL_HANDOFF) $(HANDOFF_FAULT)/compact --new-outline \
	    > $(HANDOFF_FAULT)/compact.log 2>&1; then \
	  tail -3 $(HANDOFF_FAULT)/compact.log; echo "check-handoff-compact-fault: FAIL, the check passed two swapped pins"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(HANDOFF_FAULT)/compact.log
	@grep -qE '^FAIL: pin order $(word 1,$(FAULT_PINS)): ' $(HANDOFF_FAULT)/compact.log \
	  && grep -qE '^FAIL: pin order $(word 2,$(FAULT_PINS)): ' $(HANDOFF_FAULT)/compact.log \
	  && grep -qE '^[0-9]+ passed, 2 failed$$' $(HANDOFF_FAULT)/compact.log \
	  || { echo "check-handoff-compact-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-handoff-compact-fault: PASS, the check caught the swapped pins in the new outline"
