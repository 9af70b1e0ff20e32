# Kit update ECO targets

ECO_START_DEF ?= build/final/$(DESIGN).def
ECO_FINAL_DEF ?= build/kit_update/final/$(DESIGN).def
ECO_BANNED ?= build/kit_update/kit/banned_cells.txt
ECO_CHECKS ?= build/checks/eco
ECO_FROZEN_START ?= build/eco_signoff/start/$(DESIGN).def
ECO_CHECK = timeout 600 $(PYTHON) scripts/check_eco.py --start $(ECO_START_DEF) --banned $(ECO_BANNED)

.PHONY: eco-frozen-start check-eco check-eco-fault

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

# Banned cells, macros, supply wiring, ports and pins of the ECO's result
check-eco: scripts/check_eco.py
	@mkdir -p $(ECO_CHECKS)
	@echo "== ECO targets of $(ECO_FINAL_DEF)"; \
	start=$$(date +%s); \
	$(ECO_CHECK) --final $(ECO_FINAL_DEF) > $(ECO_CHECKS)/eco.log 2>&1; \
	status=$$?; \
	cat $(ECO_CHECKS)/eco.log; \
	echo "check-eco: exit $$status in $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ]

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
