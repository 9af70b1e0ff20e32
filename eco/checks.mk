# ECO targets

ECO_START_DEF ?= build/final/$(DESIGN).def
ECO_FINAL_DEF ?= build/kit_update/final/$(DESIGN).def
ECO_BANNED ?= build/kit_update/kit/banned_cells.txt
ECO_CHECKS ?= build/checks/eco
ECO_FROZEN_START ?= build/eco_signoff/start/$(DESIGN).def
ECO_CHECK = timeout 600 $(PYTHON) scripts/check_eco.py --start $(ECO_START_DEF) --banned $(ECO_BANNED)

.PHONY: eco-frozen-start check-eco check-eco-fault check-eco-functional kit-update-recipe-fault functional-clock-fault

# Lines that each bad copy must fail with
ECO_FAULT_BANNED := ^FAIL: banned instances: 1 \(
ECO_FAULT_MACRO := ^      \S+ moved from FIXED \([0-9]+ [0-9]+\) \S+ to FIXED \([0-9]+ [0-9]+\) \S+$$
ECO_FAULT_STRAP := ^      \S+ on M7: 1 of [0-9]+ start shapes missing, 0 added$$

# Start of the frozen items: the first closure's final DEF without its
# banned instances and their pins on nets. Sign-off reads the start with the
# updated kit's LEF, which no longer defines those cells, and none of them
# lies in the tree, the pins or the supply layers that [frozen] compares.
eco-frozen-start: $(ECO_FROZEN_START)
$(ECO_FROZEN_START): $(ECO_START_DEF) $(ECO_BANNED)
	@mkdir -p $(@D)
	@echo "== start of the frozen items"
	@awk 'FILENAME == ARGV[1] { sub(/#.*/, ""); if (NF) banned[$$1]; next } \
	  /^COMPONENTS [0-9]+ ;$$/ { inside = 1; next } /^END COMPONENTS/ { exit } \
	  inside && $$1 == "-" && ($$3 in banned) { print $$2 }' $(ECO_BANNED) $(ECO_START_DEF) > $@.dropped
	@count=$$(wc -l < $@.dropped); \
	echo "eco-frozen-start: dropping $$count banned instances: $$(tr '\n' ' ' < $@.dropped)"; \
	awk -v count=$$count 'FILENAME == ARGV[1] { dropped[$$1]; next } \
	  /^COMPONENTS [0-9]+ ;$$/ { section = "components"; print "COMPONENTS " $$2 - count " ;"; next } \
	  /^NETS [0-9]+ ;$$/ { section = "nets" } /^END (COMPONENTS|NETS)/ { section = "" } \
	  section == "components" && $$1 == "-" && ($$2 in dropped) { removed++; next } \
	  section == "nets" { hit = 0; for (i = 1; i < NF; i++) if ($$i == "(" && ($$(i + 1) in dropped)) hit = 1; \
	    if (hit) { line = ""; for (i = 1; i <= NF; i++) { if ($$i == "(" && ($$(i + 1) in dropped)) { i += 3; pins++; continue } \
	      line = line " " $$i } $$0 = "   " line } } \
	  { print } \
	  END { printf "eco-frozen-start: removed %d instances and %d of their pins\n", removed, pins > "/dev/stderr"; \
	    if (removed != count) exit 1 }' $@.dropped $(ECO_START_DEF) > $@.new \
	  || { echo "eco-frozen-start: FAIL, not every banned instance was removed"; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Banned cells, macros, supply wiring, ports and pins of an ECO's result
# against its start: NAME START_DEF FINAL_DEF LOG
define eco_targets_run
@mkdir -p $(dir $(4))
@echo "== ECO targets of $(3) against $(2)"; \
start=$$(date +%s); \
timeout 600 $(PYTHON) scripts/check_eco.py --start $(2) --banned $(ECO_BANNED) --final $(3) > $(4) 2>&1; \
status=$$?; \
cat $(4); \
echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
[ $$status -eq 0 ]
endef

check-eco: scripts/check_eco.py
	$(call eco_targets_run,check-eco,$(ECO_START_DEF),$(ECO_FINAL_DEF),$(ECO_CHECKS)/eco.log)

# The functional ECO starts from the kit update's result, and the kit copy's
# ban still holds
check-eco-functional: scripts/check_eco.py
	$(call eco_targets_run,check-eco-functional,$(KIT_UPDATE)/final/$(DESIGN).def,$(FUNCTIONAL)/final/$(DESIGN).def,$(ECO_CHECKS)/functional/eco.log)

# Run the check on a bad copy and require exactly one failed target, with
# its own line: $(1) name, $(2) what was damaged, $(3) the expected line
define eco_fault_run
	@if $(ECO_CHECK) --final $(ECO_CHECKS)/fault/$(1).def > $(ECO_CHECKS)/fault/$(1).log 2>&1; then \
	  cat $(ECO_CHECKS)/fault/$(1).log; echo "check-eco-fault: FAIL, the check passed $(2)"; exit 1; fi
	@awk '/^FAIL/ { shown = 1 } /^(ok:|--)/ { shown = 0 } shown || /^[0-9]+ passed/' $(ECO_CHECKS)/fault/$(1).log
	@grep -qE '$(3)' $(ECO_CHECKS)/fault/$(1).log \
	  && [ $$(grep -c '^FAIL' $(ECO_CHECKS)/fault/$(1).log) -eq 1 ] \
	  && grep -qx '4 passed, 1 failed' $(ECO_CHECKS)/fault/$(1).log \
	  || { echo "check-eco-fault: FAIL, the check failed for another reason than $(2)"; exit 1; }
	@echo "check-eco-fault: the check caught $(2)"
endef

# The same check on three copies of the ECO's result: a banned cell of the
# start put back, one macro moved by ten sites and one M7 strap removed
check-eco-fault: scripts/check_eco.py
	@mkdir -p $(ECO_CHECKS)/fault
	@test -s $(ECO_FINAL_DEF) && test -s $(ECO_START_DEF) && test -s $(ECO_BANNED) \
	  || { echo "check-eco-fault: FAIL, $(ECO_FINAL_DEF), $(ECO_START_DEF) or $(ECO_BANNED) is missing"; exit 1; }

	@echo "== check-eco-fault: banned cell put back"
	@line=$$(awk 'FILENAME == ARGV[1] { sub(/#.*/, ""); if (NF) banned[$$1]; next } \
	    /^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && ($$3 in banned) { print; exit }' $(ECO_BANNED) $(ECO_START_DEF)); \
	[ -n "$$line" ] || { echo "check-eco-fault: FAIL, the start holds no banned instance to put back"; exit 1; }; \
	set -- $$line; name=$$2; master=$$3; \
	echo "check-eco-fault: putting back $$name as $$master"; \
	name="$$name" master="$$master" line="$$line" awk \
	  '/^COMPONENTS [0-9]+ ;$$/ { inside = 1 } \
	   inside && $$1 == "-" && $$2 == ENVIRON["name"] { $$3 = ENVIRON["master"]; $$0 = "    " $$0; found = 1 } \
	   /^END COMPONENTS/ { inside = 0; if (!found) { lines[++count] = ENVIRON["line"]; added = 1 } } \
	   { lines[++count] = $$0 } \
	   END { for (i = 1; i <= count; i++) { if (added && lines[i] ~ /^COMPONENTS [0-9]+ ;$$/) { split(lines[i], word, " "); \
	     lines[i] = "COMPONENTS " word[2] + 1 " ;" } print lines[i] } }' \
	  $(ECO_FINAL_DEF) > $(ECO_CHECKS)/fault/banned.def
	$(call eco_fault_run,banned,a banned instance,$(ECO_FAULT_BANNED))

	@echo "== check-eco-fault: macro moved"
	@awk '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 ~ /^fakeram/ && $$5 == "FIXED" && $$6 == "(" { \
	    print "check-eco-fault: moving " $$2 " from x = " $$7 " to " $$7 + 540 > "/dev/stderr"; \
	    $$7 = $$7 + 540; $$0 = "    " $$0; done = 1 } { print } \
	  END { if (!done) exit 1 }' $(ECO_FINAL_DEF) > $(ECO_CHECKS)/fault/macro.def \
	  || { echo "check-eco-fault: FAIL, no fixed macro was moved"; exit 1; }
	$(call eco_fault_run,macro,a moved macro,$(ECO_FAULT_MACRO))

	@echo "== check-eco-fault: strap removed"
	@awk '/^SPECIALNETS / { inside = 1 } /^END SPECIALNETS/ { inside = 0 } \
	  inside && !done && /^ +NEW M7 [1-9][0-9]* \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$$/ { \
	    print "check-eco-fault: removing" $$0 > "/dev/stderr"; done = 1; next } { print } \
	  END { if (!done) exit 1 }' $(ECO_FINAL_DEF) > $(ECO_CHECKS)/fault/strap.def \
	  || { echo "check-eco-fault: FAIL, no M7 strap was removed"; exit 1; }
	$(call eco_fault_run,strap,a removed strap,$(ECO_FAULT_STRAP))

	@echo "check-eco-fault: PASS, the check caught the banned cell, the moved macro and the removed strap"

# Guards of the ECO steps, each tried in a folder of its own
ECO_FAULTS := build/eco_fault

# The replacement with OAI22x1_ASAP7_75t_R added to the ban, a cell that the
# design uses and that no recipe rebuilds, must stop on the missing recipe
RECIPE_FAULT_CELL := OAI22x1_ASAP7_75t_R
kit-update-recipe-fault: $(KIT_UPDATE)/swap/$(DESIGN).odb $(ECO_BANNED)
	@rm -rf $(ECO_FAULTS)/recipe
	@mkdir -p $(ECO_FAULTS)/recipe
	@ln -sfn $(abspath $(KIT_UPDATE)/swap) $(ECO_FAULTS)/recipe/swap
	@uses=$$(grep -c ' $(RECIPE_FAULT_CELL) ' $(KIT_UPDATE)/swap/start_cells.txt); \
	[ $$uses -gt 0 ] || { echo "kit-update-recipe-fault: FAIL, the start holds no $(RECIPE_FAULT_CELL)"; exit 1; }; \
	echo "kit-update-recipe-fault: banning $(RECIPE_FAULT_CELL) too, which the start holds $$uses times"
	@{ cat $(ECO_BANNED); echo "$(RECIPE_FAULT_CELL) no recipe"; } > $(ECO_FAULTS)/recipe/banned_cells.txt
	@if timeout $(KIT_UPDATE_TIMEOUT) env FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(ECO_FAULTS)/recipe \
	    KIT_BANNED=$(ECO_FAULTS)/recipe/banned_cells.txt $(LAYOUT) eco/replace.tcl > $(ECO_FAULTS)/recipe/replace.log 2>&1; then \
	  echo "kit-update-recipe-fault: FAIL, the replacement passed a banned cell without a recipe"; exit 1; fi
	@grep -E 'no replacement for $(RECIPE_FAULT_CELL) of ' $(ECO_FAULTS)/recipe/replace.log \
	  || { tail -20 $(ECO_FAULTS)/recipe/replace.log; echo "kit-update-recipe-fault: FAIL, the replacement failed for another reason"; exit 1; }
	@test ! -e $(ECO_FAULTS)/recipe/replace/$(DESIGN).odb \
	  || { echo "kit-update-recipe-fault: FAIL, the replacement saved a database"; exit 1; }
	@echo "kit-update-recipe-fault: PASS, the replacement stopped on the cell without a recipe"

# The functional ECO's routing with no clock leaf allowed to change must stop
# on the leaf that gained the reply wait register
functional-clock-fault: $(FUNCTIONAL)/repair/$(DESIGN).odb $(FUNCTIONAL)/patch/clock_leaves.txt \
    $(FUNCTIONAL)/swap/start_cells.txt $(FUNCTIONAL)/swap/start_pins.txt
	@rm -rf $(ECO_FAULTS)/clock
	@mkdir -p $(ECO_FAULTS)/clock/patch
	@ln -sfn $(abspath $(FUNCTIONAL)/repair) $(ECO_FAULTS)/clock/repair
	@ln -sfn $(abspath $(FUNCTIONAL)/swap) $(ECO_FAULTS)/clock/swap
	@: > $(ECO_FAULTS)/clock/patch/clock_leaves.txt
	@leaf=$$(head -1 $(FUNCTIONAL)/patch/clock_leaves.txt | cut -d" " -f1); \
	[ -n "$$leaf" ] || { echo "functional-clock-fault: FAIL, $(FUNCTIONAL)/patch/clock_leaves.txt names no leaf"; exit 1; }; \
	echo "functional-clock-fault: routing with $$leaf no longer allowed to change"; \
	if timeout $(KIT_UPDATE_TIMEOUT) env FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(ECO_FAULTS)/clock \
	    $(LAYOUT) eco/route.tcl > $(ECO_FAULTS)/clock/route.log 2>&1; then \
	  echo "functional-clock-fault: FAIL, the routing passed a clock leaf that gained a pin"; exit 1; fi; \
	grep -F "the pins of clock net $$leaf changed" $(ECO_FAULTS)/clock/route.log \
	  || { tail -20 $(ECO_FAULTS)/clock/route.log; echo "functional-clock-fault: FAIL, the routing failed for another reason"; exit 1; }
	@test ! -e $(ECO_FAULTS)/clock/final/$(DESIGN).odb \
	  || { echo "functional-clock-fault: FAIL, the routing saved a database"; exit 1; }
	@echo "functional-clock-fault: PASS, the routing stopped on the clock leaf that gained a pin"
	@awk '{ print $$1, "u_stream_rx.rx_stat_valid$$_DFF_P_", $$3 }' $(FUNCTIONAL)/patch/clock_leaves.txt \
	  > $(ECO_FAULTS)/clock/patch/clock_leaves.txt
	@echo "functional-clock-fault: routing with another flop's pin allowed in place of the new one"; \
	if timeout $(KIT_UPDATE_TIMEOUT) env FLOW_PLATFORM=$(KIT_UPDATE_KIT) FLOW_BUILD=$(ECO_FAULTS)/clock \
	    $(LAYOUT) eco/route.tcl > $(ECO_FAULTS)/clock/route_pin.log 2>&1; then \
	  echo "functional-clock-fault: FAIL, the routing passed a pin that was not allowed"; exit 1; fi; \
	grep -E "the pins of clock net \S+ changed" $(ECO_FAULTS)/clock/route_pin.log \
	  || { tail -20 $(ECO_FAULTS)/clock/route_pin.log; echo "functional-clock-fault: FAIL, the routing failed for another reason"; exit 1; }
	@echo "functional-clock-fault: PASS, the routing stopped on a pin that the patch did not name"
