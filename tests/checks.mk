# Equivalence, scan shift and four-state netlist checks

CHECKS := build/checks
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,LVT RVT SLVT, \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

# The layout stage whose netlist the scan shift runs on, and its chains
SCAN_STAGE ?= place
SCAN_CHAINS ?= build/scan/chains.tsv

# Keep the netlists and models that the pattern rules write
.PRECIOUS: $(CHECKS)/netlist/%.v $(CHECKS)/models/%.v

.PHONY: equiv-synth equiv-place equiv-route equiv-fault scan-sim scan-sim-fault xprop-netlist xprop-netlist-fault

# Netlist of a layout stage, flat and with the scan chains
$(CHECKS)/netlist/%.v: build/%/$(DESIGN).odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "== netlist of $*"
	NETLIST_DB=$< NETLIST_OUT=$@ timeout 600 $(LAYOUT) scripts/write_netlist.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; echo "netlist: FAIL, see $(basename $@).log"; exit 1; }

# Cell models of a netlist, from the kit Liberty
$(CHECKS)/models/synth.v: build/synth/$(DESIGN).v scripts/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py --netlist $< $(addprefix --liberty ,$(CELL_LIBERTY)) --skip 'fakeram*' --out $@
$(CHECKS)/models/%.v: $(CHECKS)/netlist/%.v scripts/liberty_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/liberty_models.py --netlist $< $(addprefix --liberty ,$(CELL_LIBERTY)) --skip 'fakeram*' --out $@

# Equivalence of the synthesized and the placed netlist to the RTL
equiv-synth: build/synth/$(DESIGN).v
	tools/equiv.sh $< $(CHECKS)/equiv/synth

equiv-place: $(CHECKS)/netlist/place.v
	tools/equiv.sh $< $(CHECKS)/equiv/place

equiv-route: $(CHECKS)/netlist/route.v
	tools/equiv.sh $< $(CHECKS)/equiv/route

# The same proof on a copy with one inverter made a buffer must find the difference
equiv-fault: $(CHECKS)/netlist/place.v
	@mkdir -p $(CHECKS)/fault
	$(PYTHON) scripts/netlist_fault.py drop-inverter $< $(CHECKS)/fault/place_inverter.v
	@{ tools/equiv.sh $(CHECKS)/fault/place_inverter.v $(CHECKS)/equiv/fault; echo $$? > $(CHECKS)/fault/equiv.status; } \
	  | tee $(CHECKS)/fault/equiv.log; \
	status=$$(cat $(CHECKS)/fault/equiv.status); \
	if [ $$status -ne 1 ]; then echo "equiv-fault: FAIL, the proof ended with $$status, not with a difference"; exit 1; fi; \
	grep -q '^equiv: differs at m_axis_tdata' $(CHECKS)/fault/equiv.log \
	  || { echo "equiv-fault: FAIL, the difference is not at m_axis_tdata"; exit 1; }; \
	echo "equiv-fault: PASS, the proof found the buffer in place of the inverter"

# Scan shift through every chain of the layout's netlist
build/scan/chains.tsv: build/scan/$(DESIGN).odb
$(CHECKS)/scan/chains.txt: $(SCAN_CHAINS) $(CHECKS)/netlist/$(SCAN_STAGE).v scripts/scan_chains.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(CHECKS)/netlist/$(SCAN_STAGE).v --out $@

$(CHECKS)/scan/files.f: $(CHECKS)/models/$(SCAN_STAGE).v $(CHECKS)/scan/chains.txt
	printf '%s\n' $< $(MACRO_MODELS) $(CHECKS)/netlist/$(SCAN_STAGE).v tests/scan/scan_tb.sv \
	  +chains=$(CHECKS)/scan/chains.txt > $@

scan-sim: $(CHECKS)/scan/files.f
	tools/fourstate.sh $< scan_tb

# The shift on a copy with two scan inputs of chain 5 swapped must fail on that chain alone
scan-sim-fault: $(CHECKS)/scan/files.f
	@mkdir -p $(CHECKS)/fault
	$(PYTHON) scripts/netlist_fault.py swap-scan $(CHECKS)/netlist/$(SCAN_STAGE).v $(CHECKS)/fault/scan_swap.v \
	  --chains $(SCAN_CHAINS) --chain 5 --positions 200 300
	sed -e 's|^$(CHECKS)/netlist/$(SCAN_STAGE).v$$|$(CHECKS)/fault/scan_swap.v|' $< > $(CHECKS)/fault/scan_files.f
	@grep -qx '$(CHECKS)/fault/scan_swap.v' $(CHECKS)/fault/scan_files.f || { echo "scan-sim-fault: FAIL, the copy is not listed"; exit 1; }
	@if tools/fourstate.sh $(CHECKS)/fault/scan_files.f scan_tb > $(CHECKS)/fault/scan.log 2>&1; then \
	  cat $(CHECKS)/fault/scan.log; echo "scan-sim-fault: FAIL, the shift passed a broken chain"; exit 1; fi
	@grep -E 'chain +5,|passed' $(CHECKS)/fault/scan.log
	@grep -qE 'chain +5, .*FAIL' $(CHECKS)/fault/scan.log && grep -qx '15 passed, 1 failed' $(CHECKS)/fault/scan.log \
	  || { cat $(CHECKS)/fault/scan.log; echo "scan-sim-fault: FAIL, the shift failed for another reason"; exit 1; }
	@echo "scan-sim-fault: PASS, the shift caught the broken chain"

# Four-state reset check on the synthesized netlist
$(CHECKS)/xprop/files.f: $(CHECKS)/models/synth.v build/synth/$(DESIGN).v
	@mkdir -p $(@D)
	printf '%s\n' $< $(MACRO_MODELS) build/synth/$(DESIGN).v tests/xprop/xprop_tb.sv > $@

xprop-netlist: $(CHECKS)/xprop/files.f
	tools/fourstate.sh $< xprop_tb

# The same check on a copy whose output clock gate stays shut in reset must fail
xprop-netlist-fault: $(CHECKS)/xprop/files.f
	@mkdir -p $(CHECKS)/fault
	$(PYTHON) scripts/netlist_fault.py shut-gate build/synth/$(DESIGN).v $(CHECKS)/fault/synth_gate.v \
	  --gate u_stream_tx.u_gate_output.u_icg
	sed -e 's|^build/synth/$(DESIGN).v$$|$(CHECKS)/fault/synth_gate.v|' $< > $(CHECKS)/fault/xprop_files.f
	@grep -qx '$(CHECKS)/fault/synth_gate.v' $(CHECKS)/fault/xprop_files.f || { echo "xprop-netlist-fault: FAIL, the copy is not listed"; exit 1; }
	@if tools/fourstate.sh $(CHECKS)/fault/xprop_files.f xprop_tb; then \
	  echo "xprop-netlist-fault: FAIL, the check passed a gate that stays shut in reset"; exit 1; \
	else \
	  echo "xprop-netlist-fault: PASS, the check caught the shut gate"; fi

.PHONY: equiv-final

# Equivalence of the final netlist to the RTL
equiv-final: $(CHECKS)/netlist/final.v
	tools/equiv.sh $< $(CHECKS)/equiv/final

# Note the stage and chains of the scan shift's files, so that a change of
# SCAN_STAGE or SCAN_CHAINS writes the chain list and the file list again
$(CHECKS)/scan/stage: FORCE
	@mkdir -p $(@D)
	@echo $(SCAN_STAGE) $(SCAN_CHAINS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
$(CHECKS)/scan/chains.txt: $(CHECKS)/scan/stage

.PHONY: xprop-final xprop-kit-update equiv-kit-update

# Four-state reset check on the final netlist of each closure, whose scan
# chains end on scan_out
$(CHECKS)/xprop_final/files.f: $(CHECKS)/models/final.v $(CHECKS)/netlist/final.v
	@mkdir -p $(@D)
	printf '%s\n' $< $(MACRO_MODELS) $(CHECKS)/netlist/final.v tests/xprop/xprop_tb.sv +stitched_scan > $@

xprop-final: $(CHECKS)/xprop_final/files.f
	tools/fourstate.sh $< xprop_tb

$(CHECKS)/xprop_kit_update/files.f: $(CHECKS)/models/kit_update/final.v $(CHECKS)/netlist/kit_update/final.v
	@mkdir -p $(@D)
	printf '%s\n' $< $(MACRO_MODELS) $(CHECKS)/netlist/kit_update/final.v tests/xprop/xprop_tb.sv +stitched_scan > $@

xprop-kit-update: $(CHECKS)/xprop_kit_update/files.f
	tools/fourstate.sh $< xprop_tb

# Equivalence of the kit update's final netlist to the RTL
# The proof reads the installed kit's cell views. The kit copy only leaves
# cells out, so every cell of the result has the same function in both.
equiv-kit-update: $(CHECKS)/netlist/kit_update/final.v
	tools/equiv.sh $< $(CHECKS)/equiv/kit_update

.PHONY: scan-sim-functional xprop-functional xprop-functional-rtl xprop-functional-final equiv-functional

# Netlists of the functional ECO's final layout are named by its stage
FUNCTIONAL_STAGE := $(FUNCTIONAL:build/%=%)/final

# Scan shift through the functional ECO's chains, which hold the new reply
# wait register in chain 6
scan-sim-functional:
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=$(FUNCTIONAL_STAGE) SCAN_CHAINS=$(FUNCTIONAL)/patch/chains.tsv

# Four-state reset check on the patched RTL, with the patched copy's cell models
$(CHECKS)/xprop_functional/rtl.f: $(FUNCTIONAL_SOURCES)/done
	@mkdir -p $(@D)
	printf '%s\n' $(FUNCTIONAL_SOURCES)/tb/cell_models.sv $(MACRO_MODELS) $(FUNCTIONAL_RTL) tests/xprop/xprop_tb.sv > $@

xprop-functional-rtl: $(CHECKS)/xprop_functional/rtl.f
	tools/fourstate.sh $< xprop_tb

# The same check on the functional ECO's final netlist
$(CHECKS)/xprop_functional/final.f: $(CHECKS)/models/$(FUNCTIONAL_STAGE).v $(CHECKS)/netlist/$(FUNCTIONAL_STAGE).v
	@mkdir -p $(@D)
	printf '%s\n' $< $(MACRO_MODELS) $(CHECKS)/netlist/$(FUNCTIONAL_STAGE).v tests/xprop/xprop_tb.sv +stitched_scan > $@

xprop-functional-final: $(CHECKS)/xprop_functional/final.f
	tools/fourstate.sh $< xprop_tb

xprop-functional: xprop-functional-rtl xprop-functional-final

# Equivalence of the functional ECO's final netlist to the patched RTL
# The proof takes its hints from the synthesis of the patched RTL, since the
# first synthesis has no register for the new reply wait. It reads the
# installed kit's cell views, as for the kit update.
equiv-functional: $(CHECKS)/netlist/$(FUNCTIONAL_STAGE).v $(FUNCTIONAL_DESIGN) $(FUNCTIONAL)/synth/$(DESIGN).v
	EQUIV_DESIGN=$(FUNCTIONAL_DESIGN) EQUIV_STAGES=$(FUNCTIONAL)/synth/stages \
	  tools/equiv.sh $< $(CHECKS)/equiv/functional
