# Checks of a derivative

# Each derivative sets, ahead of $(eval $(call derivative_checks,NAME,PREFIX)),
# besides its flow's variables: PREFIX_STAGE (its folder under build/),
# PREFIX_CHECKS, PREFIX_VIEWS, PREFIX_HANDOFF, PREFIX_EQUIV_ENV,
# PREFIX_PLACE_CHAINS and PREFIX_FINAL_CHAINS (the chain listings of the
# placed and the final netlist), and PREFIX_HANDOFF_REFERENCE and
# PREFIX_HANDOFF_MODE (the hand-off that its pins must match, and how),
# PREFIX_VIEW_VARIANT where its views read a variant's own constraints, and
# PREFIX_SIGNOFF_FLAGS and PREFIX_SIGNOFF_OPEN where it has pending items.
define derivative_checks
.PHONY: $(1)-early equiv-$(1)-place equiv-$(1)-final equiv-$(1)-fault scan-sim-$(1)-place \
  scan-sim-$(1) scan-sim-$(1)-fault xprop-$(1) $(1)-check-floorplan-fault signoff-command-$(1) \
  check-clocks-$(1) check-targets-$(1) check-eco-$(1) check-handoff-$(1) handoff-$(1) \
  $(1)-banned-fault check-eco-$(1)-fault check-handoff-$(1)-fault

# Constraints and taps on the derivative's placement
$(1)-early: $$($(2))/place/$$(DESIGN).def $$($(2)_SOURCES_DONE)
	timeout 1800 signoff run signoff/$$(DESIGN)_$(1).toml --early $$($(2))/place/$$(DESIGN).def --out build/early_$(1)

# The floorplan check on a copy with coef turned R90 must fail on it
$(1)-check-floorplan-fault: $$($(2))/floorplan/$$(DESIGN).def $$($(2))/place/$$(DESIGN).def
	@mkdir -p $$($(2)_CHECKS)/fault
	sed -E 's/^( +- coef\.u_ram fakeram7_64x28 \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+/\1 W/' $$($(2))/place/$$(DESIGN).def \
	  > $$($(2)_CHECKS)/fault/place_turned.def
	@grep -q "coef.u_ram fakeram7_64x28 + FIXED ( [0-9]* [0-9]* ) W" $$($(2)_CHECKS)/fault/place_turned.def \
	  || { echo "$(1)-check-floorplan-fault: FAIL, coef was not turned"; exit 1; }
	@if env $$($(2)_ENV) CHECK_PLACED_DEF=$$($(2)_CHECKS)/fault/place_turned.def timeout 600 openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $$($(2)_CHECKS)/fault/floorplan.log 2>&1; then \
	  cat $$($(2)_CHECKS)/fault/floorplan.log; echo "$(1)-check-floorplan-fault: FAIL, the check passed a turned macro"; exit 1; fi
	@grep "FAIL: coef.u_ram is placed R90" $$($(2)_CHECKS)/fault/floorplan.log \
	  || { cat $$($(2)_CHECKS)/fault/floorplan.log; echo "$(1)-check-floorplan-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "$(1)-check-floorplan-fault: PASS, the check caught the turned macro"

# Equivalence of the placed and the final netlist to the patched RTL, with
# the hints of the derivative's own synthesis
equiv-$(1)-place: $$(CHECKS)/netlist/$$($(2)_STAGE)/place.v $$($(2)_SOURCES_DONE) $$($(2))/synth/$$(DESIGN).v
	$$($(2)_EQUIV_ENV) tools/equiv.sh $$< $$(CHECKS)/equiv/$(1)_place

equiv-$(1)-final: $$(CHECKS)/netlist/$$($(2)_STAGE)/final.v $$($(2)_SOURCES_DONE) $$($(2))/synth/$$(DESIGN).v
	$$($(2)_EQUIV_ENV) tools/equiv.sh $$< $$(CHECKS)/equiv/$(1)_final

# The same proof on a copy of the placed netlist with one inverter made a
# buffer must find the difference
equiv-$(1)-fault: $$(CHECKS)/netlist/$$($(2)_STAGE)/place.v $$($(2)_SOURCES_DONE) $$($(2))/synth/$$(DESIGN).v
	@mkdir -p $$($(2)_CHECKS)/fault
	$$(PYTHON) scripts/netlist_fault.py drop-inverter $$< $$($(2)_CHECKS)/fault/place_inverter.v
	@{ $$($(2)_EQUIV_ENV) tools/equiv.sh $$($(2)_CHECKS)/fault/place_inverter.v $$(CHECKS)/equiv/$(1)_fault; \
	  echo $$$$? > $$($(2)_CHECKS)/fault/equiv.status; } | tee $$($(2)_CHECKS)/fault/equiv.log; \
	status=$$$$(cat $$($(2)_CHECKS)/fault/equiv.status); \
	if [ $$$$status -ne 1 ]; then echo "equiv-$(1)-fault: FAIL, the proof ended with $$$$status, not with a difference"; exit 1; fi; \
	grep -q '^equiv: differs at ' $$($(2)_CHECKS)/fault/equiv.log \
	  || { echo "equiv-$(1)-fault: FAIL, the proof named no differing output"; exit 1; }; \
	echo "equiv-$(1)-fault: PASS, the proof found the buffer in place of the inverter"

# Scan shift through every chain of the placed and of the final netlist
scan-sim-$(1)-place:
	$$(PART_MAKE) scan-sim SCAN_STAGE=$$($(2)_STAGE)/place SCAN_CHAINS=$$($(2)_PLACE_CHAINS)

scan-sim-$(1):
	$$(PART_MAKE) scan-sim SCAN_STAGE=$$($(2)_STAGE)/final SCAN_CHAINS=$$($(2)_FINAL_CHAINS)

scan-sim-$(1)-fault:
	$$(PART_MAKE) scan-sim-fault SCAN_STAGE=$$($(2)_STAGE)/place SCAN_CHAINS=$$($(2)_PLACE_CHAINS)

# Four-state reset check on the final netlist, whose chains end on scan_out
$$(CHECKS)/xprop_$(1)/files.f: $$(CHECKS)/models/$$($(2)_STAGE)/final.v $$(CHECKS)/netlist/$$($(2)_STAGE)/final.v
	@mkdir -p $$(@D)
	printf '%s\n' $$< $$(MACRO_MODELS) $$(CHECKS)/netlist/$$($(2)_STAGE)/final.v tests/xprop/xprop_tb.sv +stitched_scan > $$@

xprop-$(1): $$(CHECKS)/xprop_$(1)/files.f
	tools/fourstate.sh $$< xprop_tb

# Stage checks of the banned cells with a list that also bans the design's
# own scan flop must stop on it
BANNED_FAULT_CELL := SDFHx1_ASAP7_75t_L
$(1)-banned-fault: $$($(2))/place/$$(DESIGN).odb
	@mkdir -p $$($(2)_CHECKS)/fault
	@{ cat $$($(2)_KIT)/banned_cells.txt; echo "$$(BANNED_FAULT_CELL) fault run"; } > $$($(2)_CHECKS)/fault/banned_cells.txt
	@printf '%s\n' 'source flow/common.tcl' 'read_platform' 'read_db $$$$build/place/$$$$design.odb' 'check_banned' \
	  > $$($(2)_CHECKS)/fault/banned.tcl
	@if env $$($(2)_ENV) FLOW_BANNED=$$($(2)_CHECKS)/fault/banned_cells.txt timeout 600 $$(LAYOUT) \
	    $$($(2)_CHECKS)/fault/banned.tcl > $$($(2)_CHECKS)/fault/banned.log 2>&1; then \
	  tail -5 $$($(2)_CHECKS)/fault/banned.log; echo "$(1)-banned-fault: FAIL, the stage check passed a banned cell"; exit 1; fi
	@grep -E '^banned: ' $$($(2)_CHECKS)/fault/banned.log | head -3
	@grep -qE '[0-9]+ instances of banned cells' $$($(2)_CHECKS)/fault/banned.log \
	  && grep -q '^banned: .* is $$(BANNED_FAULT_CELL)$$$$' $$($(2)_CHECKS)/fault/banned.log \
	  || { tail -5 $$($(2)_CHECKS)/fault/banned.log; echo "$(1)-banned-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "$(1)-banned-fault: PASS, the stage check stopped on the banned scan flop"

# The sign-off command on the derivative, with the functional ECO's cores,
# since it builds the same patched testbench
signoff-command-$(1): $$($(2)_SOURCES_DONE) $(1)
	$$(call signoff_command,$$(DESIGN)_$(1),build/signoff/$$(DESIGN)_$(1),$$(SIGNOFF_JOBS_FUNCTIONAL),$$($(2)_SIGNOFF_FLAGS),$$($(2)_SIGNOFF_OPEN))

# Clock trees at every corner and mode, on the parasitics of its views
check-clocks-$(1): $$($(2)_VIEWS)/done scripts/check_clocks.tcl
	$$(call check_clocks,$$($(2)_ENV),$$($(2)_VIEWS),$$($(2)_CHECKS)/clocks)

# Targets of the final layout, its start included
check-targets-$(1): $$($(2))/final/$$(DESIGN).def $$($(2))/floorplan/$$(DESIGN).def scripts/check_floorplan.tcl
	@mkdir -p $$($(2)_CHECKS)
	@rm -f $$($(2)_CHECKS)/targets.rpt
	@echo "== targets of the $(1) final layout"; \
	start=$$$$(date +%s); \
	env $$($(2)_ENV) CHECK_STAGE=final CHECK_TARGETS_REPORT=$$($(2)_CHECKS)/targets.rpt \
	  timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $$($(2)_CHECKS)/targets.log 2>&1; \
	status=$$$$?; \
	grep -E '^(check_floorplan|--|ok:|FAIL|      |[0-9]+ passed)' $$($(2)_CHECKS)/targets.log; \
	echo "targets: exit $$$$status in $$$$(( $$$$(date +%s) - start )) s"; \
	test -s $$($(2)_CHECKS)/targets.rpt && cat $$($(2)_CHECKS)/targets.rpt; \
	[ $$$$status -eq 0 ] || { grep -q '^[0-9]* passed, [0-9]* failed$$$$' $$($(2)_CHECKS)/targets.log || tail -20 $$($(2)_CHECKS)/targets.log; exit 1; }

# Banned cells of the final layout, which has no start to compare with
check-eco-$(1): $$($(2))/final/$$(DESIGN).def scripts/check_eco.py
	@mkdir -p $$($(2)_CHECKS)
	@echo "== banned cells of the $(1) final layout"; \
	timeout 600 $$(PYTHON) scripts/check_eco.py --banned $$($(2)_KIT)/banned_cells.txt --final $$< \
	  > $$($(2)_CHECKS)/eco.log 2>&1; status=$$$$?; cat $$($(2)_CHECKS)/eco.log; [ $$$$status -eq 0 ]

# The same on a copy with one flop made its banned SLVT twin must fail
check-eco-$(1)-fault: $$($(2))/final/$$(DESIGN).def scripts/check_eco.py
	@mkdir -p $$($(2)_CHECKS)/fault
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$$$1 == "-" && $$$$3 == "SDFHx1_ASAP7_75t_L" { $$$$3 = "SDFHx1_ASAP7_75t_SL"; $$$$0 = "    " $$$$0; done = 1 } \
	  { print } END { if (!done) exit 1 }' $$< > $$($(2)_CHECKS)/fault/banned.def \
	  || { echo "check-eco-$(1)-fault: FAIL, no flop was changed"; exit 1; }
	@grep -q '^SDFHx1_ASAP7_75t_SL ' $$($(2)_KIT)/banned_cells.txt \
	  || { echo "check-eco-$(1)-fault: FAIL, SDFHx1_ASAP7_75t_SL is not on the kit's list"; exit 1; }
	@if timeout 600 $$(PYTHON) scripts/check_eco.py --banned $$($(2)_KIT)/banned_cells.txt \
	    --final $$($(2)_CHECKS)/fault/banned.def > $$($(2)_CHECKS)/fault/eco.log 2>&1; then \
	  cat $$($(2)_CHECKS)/fault/eco.log; echo "check-eco-$(1)-fault: FAIL, the check passed a banned flop"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $$($(2)_CHECKS)/fault/eco.log
	@grep -qE '^FAIL: banned instances: 1 \(SDFHx1_ASAP7_75t_SL 1\)' $$($(2)_CHECKS)/fault/eco.log \
	  && grep -qx '0 passed, 1 failed' $$($(2)_CHECKS)/fault/eco.log \
	  || { echo "check-eco-$(1)-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-eco-$(1)-fault: PASS, the check caught the banned flop"

# Hand-off views, and the ports and pin order against the reference hand-off
handoff-$(1): $$($(2)_HANDOFF)/done

check-handoff-$(1): $$($(2)_HANDOFF_REFERENCE)/done $$($(2)_HANDOFF)/done scripts/check_handoff.tcl
	@{ tclsh scripts/check_handoff.tcl $$($(2)_HANDOFF_REFERENCE) $$($(2)_HANDOFF) $$($(2)_HANDOFF_MODE); \
	  echo $$$$? > $$(HANDOFF)/check_$(1).status; } | tee $$(HANDOFF)/check_$(1).log
	@exit $$$$(cat $$(HANDOFF)/check_$(1).status)

$$(eval $$(call closure_views,$(1),$$($(2)),$$($(2)_KIT),$$($(2)_VIEWS),$$($(2)_HANDOFF),$$($(2)_VIEW_VARIANT)))

# The same comparison against a copy of the derivative's pin order with two
# pins of one edge swapped must fail on those two pins
check-handoff-$(1)-fault: $$($(2)_HANDOFF_REFERENCE)/done $$($(2)_HANDOFF)/done scripts/check_handoff.tcl
	@rm -rf $$(HANDOFF_FAULT)/$(1)
	@mkdir -p $$(HANDOFF_FAULT)/$(1)
	@sed -E 's/ $$(word 1,$$(FAULT_PINS)) / swapped_pin /; s/ $$(word 2,$$(FAULT_PINS)) / $$(word 1,$$(FAULT_PINS)) /; s/ swapped_pin / $$(word 2,$$(FAULT_PINS)) /' \
	  $$($(2)_HANDOFF)/$$(DESIGN)_pins.txt > $$(HANDOFF_FAULT)/$(1)/$$(DESIGN)_pins.txt
	@cp $$($(2)_HANDOFF)/$$(DESIGN).lef $$(HANDOFF_FAULT)/$(1)/
	@[ $$$$(diff $$($(2)_HANDOFF)/$$(DESIGN)_pins.txt $$(HANDOFF_FAULT)/$(1)/$$(DESIGN)_pins.txt | grep -c '^>') -eq 2 ] \
	  || { echo "check-handoff-$(1)-fault: FAIL, the copy does not differ in two lines"; exit 1; }
	@if tclsh scripts/check_handoff.tcl $$($(2)_HANDOFF_REFERENCE) $$(HANDOFF_FAULT)/$(1) $$($(2)_HANDOFF_MODE) \
	    > $$(HANDOFF_FAULT)/$(1).log 2>&1; then \
	  tail -3 $$(HANDOFF_FAULT)/$(1).log; echo "check-handoff-$(1)-fault: FAIL, the check passed two swapped pins"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $$(HANDOFF_FAULT)/$(1).log
	@grep -qE '^FAIL: pin order $$(word 1,$$(FAULT_PINS)): ' $$(HANDOFF_FAULT)/$(1).log \
	  && grep -qE '^FAIL: pin order $$(word 2,$$(FAULT_PINS)): ' $$(HANDOFF_FAULT)/$(1).log \
	  && grep -qE '^[0-9]+ passed, 2 failed$$$$' $$(HANDOFF_FAULT)/$(1).log \
	  || { echo "check-handoff-$(1)-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-handoff-$(1)-fault: PASS, the check caught the swapped pins"
endef
