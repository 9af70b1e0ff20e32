# Checks of the metal-only ECO's layout
#
# The build no longer includes this file, nor eco/metal_eco.mk, whose
# layout it checks. The checks run at commit cfdc2df (release 1.4), where
# tests/metal.mk held them.

METAL_CHECKS := $(CHECKS)/metal
METAL_VIEWS := $(HANDOFF)/views/metal
METAL_HANDOFF := $(HANDOFF)/metal
METAL_EQUIV_ENV := EQUIV_DESIGN=$(METAL_DESIGN) EQUIV_STAGES=$(METAL)/synth/stages
METAL_PLACE_CHAINS := $(SPARE_PLACE_CHAINS)
METAL_FINAL_CHAINS := $(SPARE_FINAL_CHAINS)
METAL_HANDOFF_REFERENCE := $(SPARE_HANDOFF)
METAL_HANDOFF_MODE :=

$(eval $(call derivative_checks,metal,METAL))

.PHONY: check-spares-metal handoff-metal-spares metal-wires-fault

# The level's floorplan is the base's
$(METAL)/floorplan/$(DESIGN).def: $(SPARE)/floorplan/$(DESIGN).def
	@mkdir -p $(@D)
	cp $< $@

# Distance from every register to the nearest free spare of each kind
$(METAL)/paths/used.txt: $(METAL)/paths/done
check-spares-metal: $(METAL)/final/$(DESIGN).def $(SPARE_FINAL_CHAINS) $(METAL)/paths/used.txt scripts/check_spares.py
	@mkdir -p $(METAL_CHECKS)
	@$(call check_spares,$<) --used $(METAL)/paths/used.txt > $(METAL_CHECKS)/spares.log 2>&1; status=$$?; \
	  cat $(METAL_CHECKS)/spares.log; [ $$status -eq 0 ]

# Spare map with the used spares marked, a hand-off view
handoff-metal-spares: $(METAL_HANDOFF)/$(DESIGN)_spares.tsv
$(METAL_HANDOFF)/$(DESIGN)_spares.tsv: $(METAL_HANDOFF)/done $(METAL)/final/$(DESIGN).def $(SPARE_FINAL_CHAINS) \
    $(METAL)/paths/used.txt scripts/check_spares.py
	@mkdir -p $(METAL_CHECKS)
	@$(call check_spares,$(METAL)/final/$(DESIGN).def) --used $(METAL)/paths/used.txt --map $@.new > $(METAL_CHECKS)/map.log 2>&1 \
	  || { cat $(METAL_CHECKS)/map.log; rm -f $@.new; echo "spare map: FAIL, the spare check failed"; exit 1; }
	@mv $@.new $@
	@tail -2 $(METAL_CHECKS)/map.log | head -1

# Wiring of the level against the base's: only the nets whose pins changed
# may differ, with the special nets and the components unchanged
metal-wires: $(METAL_START_DEF) $(METAL)/final/$(DESIGN).def scripts/def_changes.py
	@mkdir -p $(METAL_CHECKS)
	@$(PYTHON) scripts/def_changes.py $(METAL_START_DEF) $(METAL)/final/$(DESIGN).def \
	  --changed $(METAL)/final/reports/rerouted_nets.txt > $(METAL_CHECKS)/wires.log 2>&1; status=$$?; \
	  cat $(METAL_CHECKS)/wires.log; [ $$status -eq 0 ]

# The same comparison on a copy of the level's DEF with the first wire of
# one net that the change does not touch moved by a track must fail on that
# net alone
WIRES_FAULT_NET := _001857_
metal-wires-fault: $(METAL_START_DEF) $(METAL)/final/$(DESIGN).def scripts/def_changes.py
	@mkdir -p $(METAL_CHECKS)/fault
	@awk -v net='$(WIRES_FAULT_NET)' '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && $$1 == "-" { inside = ($$2 == net) } \
	  inside && !done && match($$0, /\( [0-9]+ [0-9]+ \)/) { split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] + 36 " " xy[2] " )" substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print } END { if (!done) exit 1 }' $(METAL)/final/$(DESIGN).def > $(METAL_CHECKS)/fault/moved_wire.def \
	  || { echo "metal-wires-fault: FAIL, no wire of $(WIRES_FAULT_NET) was moved"; exit 1; }
	@if $(PYTHON) scripts/def_changes.py $(METAL_START_DEF) $(METAL_CHECKS)/fault/moved_wire.def \
	    --changed $(METAL)/final/reports/rerouted_nets.txt > $(METAL_CHECKS)/fault/wires.log 2>&1; then \
	  cat $(METAL_CHECKS)/fault/wires.log; echo "metal-wires-fault: FAIL, the comparison passed a moved wire"; exit 1; fi
	@grep -E '^wires: (also|FAIL)' $(METAL_CHECKS)/fault/wires.log
	@grep -qx 'wires: also changed: $(WIRES_FAULT_NET)' $(METAL_CHECKS)/fault/wires.log \
	  && grep -q '^wires: FAIL: 1 other nets, 0 special nets' $(METAL_CHECKS)/fault/wires.log \
	  || { echo "metal-wires-fault: FAIL, the comparison failed for another reason"; exit 1; }
	@echo "metal-wires-fault: PASS, the comparison caught the moved wire of $(WIRES_FAULT_NET)"

# Masks of the level against the base's, layer by layer. Only M1 to M4 and
# V1 to V3 may change.
METAL_MASKS_ALLOWED := M1 M2 M3 M4 V1 V2 V3
metal-masks: $(SPARE)/final/$(DESIGN).gds $(METAL)/final/$(DESIGN).gds eco/mask_diff.py
	@mkdir -p $(METAL_CHECKS)
	@echo "== masks of the level against the base"
	@timeout 900 $(KLAYOUT_PYTHON) eco/mask_diff.py $(SPARE)/final/$(DESIGN).gds $(METAL)/final/$(DESIGN).gds \
	  > $(METAL_CHECKS)/masks.rpt 2>&1; status=$$?; \
	  grep -vE ' xor +0[.0]* um2 in +0 polygons, 0 texts differ$$' $(METAL_CHECKS)/masks.rpt; \
	  [ $$status -eq 0 ] || { echo "metal-masks: FAIL, the comparison did not run (exit $$status)"; exit 1; }
	@awk -v allowed=' $(METAL_MASKS_ALLOWED) ' '/^masks changed: [0-9]+/ { found = 1; \
	    for (i = 4; i <= NF; i++) { name = $$i; gsub(/[()]/, "", name); \
	      if (index(allowed, " " name " ") == 0) { print "metal-masks: FAIL, " name " changed"; bad = 1 } } } \
	  END { if (!found) print "metal-masks: FAIL, no summary line"; exit bad || !found }' $(METAL_CHECKS)/masks.rpt
	@echo "metal-masks: PASS, $$(grep '^masks changed' $(METAL_CHECKS)/masks.rpt), all among $(METAL_MASKS_ALLOWED)"

# The comparison of the base with itself must list no mask, and a copy of
# the level with one Active box added must show Active
metal-masks-fault: $(SPARE)/final/$(DESIGN).gds $(METAL)/final/$(DESIGN).gds eco/mask_diff.py
	@mkdir -p $(METAL_CHECKS)/fault
	@echo "== masks of the base against itself"
	@timeout 900 $(KLAYOUT_PYTHON) eco/mask_diff.py $(SPARE)/final/$(DESIGN).gds $(SPARE)/final/$(DESIGN).gds \
	  > $(METAL_CHECKS)/fault/masks_self.log 2>&1 || { tail -5 $(METAL_CHECKS)/fault/masks_self.log; echo "metal-masks-fault: FAIL, the comparison did not run"; exit 1; }
	@grep -x 'masks changed: 0' $(METAL_CHECKS)/fault/masks_self.log \
	  || { tail -5 $(METAL_CHECKS)/fault/masks_self.log; echo "metal-masks-fault: FAIL, the base differs from itself"; exit 1; }
	@$(KLAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(METAL)/final/$(DESIGN).gds'); \
	  layout.top_cell().shapes(layout.layer(11, 0)).insert(db.DBox(60, 60, 61, 60.5)); layout.write('$(METAL_CHECKS)/fault/active.gds')"
	@echo "== masks of the level against a copy with an Active box"
	@timeout 900 $(KLAYOUT_PYTHON) eco/mask_diff.py $(METAL)/final/$(DESIGN).gds $(METAL_CHECKS)/fault/active.gds \
	  > $(METAL_CHECKS)/fault/masks_active.log 2>&1 || { tail -5 $(METAL_CHECKS)/fault/masks_active.log; echo "metal-masks-fault: FAIL, the comparison did not run"; exit 1; }
	@grep -x 'masks changed: 1 (Active)' $(METAL_CHECKS)/fault/masks_active.log \
	  || { tail -5 $(METAL_CHECKS)/fault/masks_active.log; echo "metal-masks-fault: FAIL, the Active box was not found"; exit 1; }
	@echo "metal-masks-fault: PASS, the base equals itself and the added Active box shows"

# ID read of the final netlist, revision 0x02
.PHONY: metal-wires metal-masks metal-masks-fault revision-read-metal equiv-metal-final-fault
revision-read-metal: $(CHECKS)/netlist/$(METAL_STAGE)/final.v $(REVISION_TB) scripts/liberty_models.py
	$(call revision_read,$<,FD500002,$(REVISION_READ)/metal)

# The proof of the final netlist with one inverter made a buffer must find
# the difference. Against the base's RTL the same proof ends undecided
# (exit 2), since the change shows only in a wait, so the bench fault run
# covers that direction.
equiv-metal-final-fault: $(CHECKS)/netlist/$(METAL_STAGE)/final.v $(METAL_SOURCES_DONE) $(METAL)/synth/$(DESIGN).v
	@mkdir -p $(METAL_CHECKS)/fault
	$(PYTHON) scripts/netlist_fault.py drop-inverter $< $(METAL_CHECKS)/fault/final_inverter.v
	@{ $(METAL_EQUIV_ENV) tools/equiv.sh $(METAL_CHECKS)/fault/final_inverter.v $(CHECKS)/equiv/metal_fault; \
	  echo $$? > $(METAL_CHECKS)/fault/equiv.status; } | tee $(METAL_CHECKS)/fault/equiv.log; \
	status=$$(cat $(METAL_CHECKS)/fault/equiv.status); \
	if [ $$status -ne 1 ]; then echo "equiv-metal-final-fault: FAIL, the proof ended with $$status, not with a difference"; exit 1; fi; \
	grep -q '^equiv: differs at ' $(METAL_CHECKS)/fault/equiv.log \
	  || { echo "equiv-metal-final-fault: FAIL, the proof named no differing output"; exit 1; }; \
	echo "equiv-metal-final-fault: PASS, the proof found the buffer in place of the inverter"

# The command reads the synthesis of the changed RTL
signoff-command-metal: metal-synth
