# Sign-off of the final layout

SIGNOFF_OUT := build/signoff/$(DESIGN)
CLOCK_CORNERS := SS TT FF

.PHONY: signoff signoff-command check-clocks check-clocks-fault check-targets check-targets-fault \
  signoff-command-kit-update check-clocks-kit-update check-targets-kit-update \
  signoff-command-functional check-clocks-functional check-targets-functional

# Add up the "N passed, M failed" lines of some logs, failing a log that has none
define add_tallies
passed=0; failed=0; \
for log in $(1); do \
  tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log 2>/dev/null | tail -1); \
  if [ -z "$$tally" ]; then echo "$$log ends without a result"; failed=$$((failed + 1)); continue; fi; \
  set -- $$tally; passed=$$((passed + $$1)); failed=$$((failed + $$3)); \
done
endef

# Clock trees of a final layout, one session a corner with both modes:
# ENVIRONMENT SPEF_DIR OUT_DIR
define check_clocks
@mkdir -p $(3)
@rm -f $(3)/*.rpt $(3)/*.log $(3).rpt
@for corner in $(CLOCK_CORNERS); do \
  echo "== clocks at $$corner"; \
  start=$$(date +%s); \
  env $(1) CHECK_CORNER=$$corner CHECK_SPEF=$(2)/$(DESIGN)_$$corner.spef CHECK_REPORT=$(3)/$$corner.rpt \
    timeout 900 $(LAYOUT) scripts/check_clocks.tcl > $(3)/$$corner.log 2>&1; \
  status=$$?; \
  grep -E '^(check_clocks|--|ok:|FAIL|      |[0-9]+ passed)' $(3)/$$corner.log; \
  echo "clocks at $$corner: exit $$status in $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(3)/$$corner.log; then \
    tail -20 $(3)/$$corner.log; echo "FAIL: the $$corner session ended with exit $$status"; echo "0 passed, 1 failed" >> $(3)/$$corner.log; \
  fi; \
done; \
{ for corner in $(CLOCK_CORNERS); do sed -n '1,/^$$/p' $(3)/$$corner.rpt 2>/dev/null | sed '/^$$/d'; done \
    | awk 'NR == 1 || !/^clock /'; echo; \
  for corner in $(CLOCK_CORNERS); do sed '1,/^$$/d' $(3)/$$corner.rpt 2>/dev/null; done; } > $(3).rpt; \
echo "== $(3).rpt"; cat $(3).rpt; \
$(call add_tallies,$(addprefix $(3)/,$(addsuffix .log,$(CLOCK_CORNERS)))); \
echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endef

check-clocks: build/views/done scripts/check_clocks.tcl
	$(call check_clocks,FLOW_BUILD=build,build/views,$(CHECKS)/clocks)

# The same on the kit update's layout, with the kit copy and the parasitics
# of its hand-off views
check-clocks-kit-update: $(KIT_UPDATE_VIEWS)/done scripts/check_clocks.tcl
	$(call check_clocks,$(KIT_UPDATE_ENV),$(KIT_UPDATE_VIEWS),$(CHECKS)/kit_update/clocks)

# The same on the functional ECO's layout, with the same kit copy
check-clocks-functional: $(FUNCTIONAL_VIEWS)/done scripts/check_clocks.tcl
	$(call check_clocks,$(FUNCTIONAL_ENV),$(FUNCTIONAL_VIEWS),$(CHECKS)/functional/clocks)

# The same check at TT on parasitics whose leaf clock net to the transmit-in
# registers carries thirty times its capacitance must fail on that net
FAULT_REGISTER := u_stream_rx\.in_data\[4\]\$$_DFF_P_
check-clocks-fault: build/views/done scripts/check_clocks.tcl
	@mkdir -p $(CHECKS)/fault
	@id=$$(grep -m1 -F ' $(FAULT_REGISTER)' build/views/$(DESIGN)_TT.spef | cut -d' ' -f1); \
	[ -n "$$id" ] || { echo "check-clocks-fault: FAIL, the parasitics do not name the register"; exit 1; }; \
	echo "check-clocks-fault: loading the clock net of $$id:CLK thirty times"; \
	awk -v pin="$$id:CLK" '/^\*D_NET/ { net = 0; caps = 0 } $$1 == "*I" && $$2 == pin { net = 1 } \
	  /^\*CAP/ { caps = 1 } /^\*RES/ { caps = 0 } \
	  net && caps && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 = $$3 * 30; changed++ } { print } \
	  END { if (!changed) exit 1 }' build/views/$(DESIGN)_TT.spef > $(CHECKS)/fault/clocks_TT.spef \
	  || { echo "check-clocks-fault: FAIL, no capacitance was changed"; exit 1; }
	@if CHECK_CORNER=TT CHECK_SPEF=$(CHECKS)/fault/clocks_TT.spef CHECK_REPORT=$(CHECKS)/fault/clocks_TT.rpt \
	    timeout 900 $(LAYOUT) scripts/check_clocks.tcl > $(CHECKS)/fault/clocks.log 2>&1; then \
	  cat $(CHECKS)/fault/clocks.log; echo "check-clocks-fault: FAIL, the check passed an overloaded clock net"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(CHECKS)/fault/clocks.log
	@grep -qE '^FAIL: clk func TT: port register u_stream_rx\.\S+ is [0-9.]+ ps from the mean' $(CHECKS)/fault/clocks.log \
	  && grep -qE '^FAIL: clk func TT: [0-9]+ of [0-9]+ tree pins over 60' $(CHECKS)/fault/clocks.log \
	  && ! grep -q '^FAIL: fb_clk' $(CHECKS)/fault/clocks.log \
	  || { echo "check-clocks-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-clocks-fault: PASS, the check caught the late and slow clock of the port registers"

# Targets of the final layout, by the floorplan check's rules and its own
check-targets: build/final/$(DESIGN).def build/floorplan/$(DESIGN).odb scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/targets.rpt
	@echo "== targets of the final layout"; \
	start=$$(date +%s); \
	CHECK_STAGE=final timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/targets.log 2>&1; \
	status=$$?; \
	grep -E '^(check_floorplan|--|ok:|FAIL|      |[0-9]+ passed)' $(CHECKS)/targets.log; \
	echo "targets: exit $$status in $$(( $$(date +%s) - start )) s"; \
	test -s $(CHECKS)/targets.rpt && cat $(CHECKS)/targets.rpt; \
	[ $$status -eq 0 ] || { grep -q '^[0-9]* passed, [0-9]* failed$$' $(CHECKS)/targets.log || tail -20 $(CHECKS)/targets.log; exit 1; }

# Targets of an ECO's final layout: TITLE DEF OUT_DIR
# The check reads only LEF views, and the installed kit's define every cell
# of the result.
define eco_targets
@mkdir -p $(3)
@rm -f $(3)/targets.rpt
@echo "== targets of $(1)"; \
start=$$(date +%s); \
CHECK_STAGE=final CHECK_PLACED_DEF=$(2) CHECK_TARGETS_REPORT=$(3)/targets.rpt \
  timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $(3)/targets.log 2>&1; \
status=$$?; \
grep -E '^(check_floorplan|--|ok:|FAIL|      |[0-9]+ passed)' $(3)/targets.log; \
echo "targets: exit $$status in $$(( $$(date +%s) - start )) s"; \
test -s $(3)/targets.rpt && cat $(3)/targets.rpt; \
[ $$status -eq 0 ] || { grep -q '^[0-9]* passed, [0-9]* failed$$' $(3)/targets.log || tail -20 $(3)/targets.log; exit 1; }
endef

check-targets-kit-update: $(KIT_UPDATE)/final/$(DESIGN).def build/floorplan/$(DESIGN).odb scripts/check_floorplan.tcl
	$(call eco_targets,the kit update's final layout,$(KIT_UPDATE)/final/$(DESIGN).def,$(CHECKS)/kit_update)

check-targets-functional: $(FUNCTIONAL)/final/$(DESIGN).def build/floorplan/$(DESIGN).odb scripts/check_floorplan.tcl
	$(call eco_targets,the functional ECO's final layout,$(FUNCTIONAL)/final/$(DESIGN).def,$(CHECKS)/functional)

# The same check on a copy of the final DEF with one signal wire moved from
# M7 to M8 must fail on the layers
check-targets-fault: build/final/$(DESIGN).def build/floorplan/$(DESIGN).odb scripts/check_floorplan.tcl
	@mkdir -p $(CHECKS)/fault
	awk '/^NETS / { nets = 1 } /^END NETS/ { nets = 0 } \
	  nets && !done && /^ +NEW M7 \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)$$/ { sub(/NEW M7/, "NEW M8"); done = 1 } { print } \
	  END { if (!done) exit 1 }' build/final/$(DESIGN).def > $(CHECKS)/fault/final_m8.def \
	  || { echo "check-targets-fault: FAIL, no M7 wire was moved"; exit 1; }
	@if CHECK_STAGE=final CHECK_PLACED_DEF=$(CHECKS)/fault/final_m8.def CHECK_TARGETS_REPORT=$(CHECKS)/fault/targets.rpt \
	    timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/fault/targets.log 2>&1; then \
	  grep -E '^(ok:|FAIL|[0-9]+ passed)' $(CHECKS)/fault/targets.log; echo "check-targets-fault: FAIL, the check passed a signal wire on M8"; exit 1; fi
	@grep -E '^(FAIL|[0-9]+ passed)' $(CHECKS)/fault/targets.log
	@grep -qx 'FAIL: 1 signal nets are wired above M7' $(CHECKS)/fault/targets.log \
	  && grep -qx 'FAIL: signal wires use the layers above M7, which carry only the supplies' $(CHECKS)/fault/targets.log \
	  && grep -qE '^[0-9]+ passed, 2 failed$$' $(CHECKS)/fault/targets.log \
	  || { echo "check-targets-fault: FAIL, the check failed for another reason"; exit 1; }
	@echo "check-targets-fault: PASS, the check caught the signal wire on M8"
	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \) ;$$/DIEAREA ( 0 0 ) ( 164970 \1 ) ;/' build/final/$(DESIGN).def > $(CHECKS)/fault/final_narrow.def
	@grep -qx 'DIEAREA ( 0 0 ) ( 164970 127980 ) ;' $(CHECKS)/fault/final_narrow.def || { echo "check-targets-fault: FAIL, the die was not narrowed"; exit 1; }
	@if CHECK_STAGE=final CHECK_PLACED_DEF=$(CHECKS)/fault/final_narrow.def CHECK_TARGETS_REPORT=$(CHECKS)/fault/narrow.rpt \
	    timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl > $(CHECKS)/fault/narrow.log 2>&1; then \
	  grep -E '^(ok:|FAIL|[0-9]+ passed)' $(CHECKS)/fault/narrow.log; echo "check-targets-fault: FAIL, the check passed a 1.289:1 die"; exit 1; fi
	@grep -E '^FAIL: die' $(CHECKS)/fault/narrow.log
	@grep -qx 'FAIL: die 164.970 x 127.980 um is 1.2890:1, 3055 sites wide where 3081 give 1.3:1' $(CHECKS)/fault/narrow.log \
	  || { echo "check-targets-fault: FAIL, the check did not fail on the die's ratio"; exit 1; }
	@echo "check-targets-fault: PASS, the check caught the 164.970 x 127.980 um die"

# The sign-off command on a final layout: CONFIGURATION OUT_DIR. Only
# SIGNOFF PASS passes, since the design is signed off by that verdict alone.
# SIGNOFF_FLAGS can add --record or --release.
# The command's cores are bounded by the memory available when make starts,
# so that about 6 GB stay free. A level of the frozen RTL peaked at 46.6 GB
# on 15 cores (3.1 GB a core), and one of the patched RTL at 20 GB on 4
# (5 GB a core). On all fifteen cores the patched testbench's coverage
# build was stopped by the kernel for lack of memory on 48 GB.
SIGNOFF_FLAGS ?=
SIGNOFF_MEMORY_GB := $(shell awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo)
signoff_cores = $(shell cores=$$(( ($(SIGNOFF_MEMORY_GB) - 6) * 10 / $(1) )); \
  [ $$cores -gt $$(nproc) ] && cores=$$(nproc); [ $$cores -lt 2 ] && cores=2; echo $$cores)
SIGNOFF_JOBS ?= $(call signoff_cores,32)
SIGNOFF_JOBS_FUNCTIONAL ?= $(call signoff_cores,50)
define signoff_command
@mkdir -p build/signoff
@{ timeout 14400 signoff run signoff/$(1).toml -j $(or $(3),$(SIGNOFF_JOBS)) --out $(2) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(1).status; } 2>&1 \
  | tee build/signoff/$(1).log
@status=$$(cat build/signoff/$(1).status); \
verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' build/signoff/$(1).log | tail -1); \
if [ "$$verdict" = "SIGNOFF PASS" ] && [ "$$status" -eq 0 ]; then echo "signoff-command $(1): PASS"; \
else echo "signoff-command $(1): FAIL, $${verdict:-no verdict} with exit $$status, see $(2)/report.json"; exit 1; fi
endef

signoff-command:
	$(call signoff_command,$(DESIGN),$(SIGNOFF_OUT))

# The kit update's configuration reads the start of its frozen items and the
# first synthesis with the banned cells rebuilt
signoff-command-kit-update: eco-frozen-start kit-update-synth
	$(call signoff_command,$(DESIGN)_eco,build/signoff/$(DESIGN)_eco)

# The functional ECO's configuration reads the patched design file, the
# synthesis of the patched RTL and the ECO's result
signoff-command-functional: functional-sources functional-synth functional
	$(call signoff_command,$(DESIGN)_eco2,build/signoff/$(DESIGN)_eco2,$(SIGNOFF_JOBS_FUNCTIONAL))

# All five levels to GDS and views, the sign-off command on each, then the
# project's own checks of each final layout and the faults of those checks,
# each run even after a failure. Make is called
# through a variable of its own, because make -n runs every line that names
# $(MAKE) and would start the whole sign-off.
PART_MAKE = $(MAKE) --no-print-directory
signoff:
	@passed=0; failed=0; missed=""; \
	part() { \
	  name=$$1; shift; start=$$(date +%s); echo "== signoff: $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "signoff: $$name PASS in $$(( $$(date +%s) - start )) s"; \
	  else failed=$$((failed + 1)); missed="$$missed $$name"; echo "signoff: $$name FAIL in $$(( $$(date +%s) - start )) s"; fi; \
	}; \
	part layout $(PART_MAKE) gds views handoff-original flow-ci; \
	part command $(PART_MAKE) signoff-command; \
	part scan-sim $(PART_MAKE) scan-sim SCAN_STAGE=final; \
	part xprop $(PART_MAKE) xprop; \
	part xprop-netlist $(PART_MAKE) xprop-netlist; \
	part xprop-final $(PART_MAKE) xprop-final; \
	part equiv-final $(PART_MAKE) equiv-final; \
	part check-clocks $(PART_MAKE) check-clocks; \
	part check-targets $(PART_MAKE) check-targets; \
	part kit-update $(PART_MAKE) kit-update handoff-kit-update; \
	part command-kit-update $(PART_MAKE) signoff-command-kit-update; \
	part scan-sim-kit-update $(PART_MAKE) scan-sim SCAN_STAGE=kit_update/final; \
	part xprop-kit-update $(PART_MAKE) xprop-kit-update; \
	part equiv-kit-update $(PART_MAKE) equiv-kit-update; \
	part check-clocks-kit-update $(PART_MAKE) check-clocks-kit-update; \
	part check-targets-kit-update $(PART_MAKE) check-targets-kit-update; \
	part check-eco $(PART_MAKE) check-eco; \
	part check-handoff $(PART_MAKE) check-handoff; \
	part check-kit-rc $(PART_MAKE) check-kit-rc; \
	part functional $(PART_MAKE) functional handoff-functional; \
	part command-functional $(PART_MAKE) signoff-command-functional; \
	part scan-sim-functional $(PART_MAKE) scan-sim SCAN_STAGE=$(FUNCTIONAL_STAGE) SCAN_CHAINS=$(FUNCTIONAL)/patch/chains.tsv; \
	part xprop-functional $(PART_MAKE) xprop-functional; \
	part equiv-functional $(PART_MAKE) equiv-functional; \
	part check-clocks-functional $(PART_MAKE) check-clocks-functional; \
	part check-targets-functional $(PART_MAKE) check-targets-functional; \
	part check-eco-functional $(PART_MAKE) check-eco-functional; \
	part check-handoff-functional $(PART_MAKE) check-handoff-functional; \
	part compact $(PART_MAKE) compact handoff-compact; \
	part command-compact $(PART_MAKE) signoff-command-compact; \
	part scan-sim-compact $(PART_MAKE) scan-sim-compact; \
	part xprop-compact $(PART_MAKE) xprop-compact; \
	part equiv-compact $(PART_MAKE) equiv-compact-final; \
	part check-clocks-compact $(PART_MAKE) check-clocks-compact; \
	part check-targets-compact $(PART_MAKE) check-targets-compact; \
	part check-eco-compact $(PART_MAKE) check-eco-compact; \
	part check-handoff-compact $(PART_MAKE) check-handoff-compact; \
	part spare $(PART_MAKE) spare handoff-spare; \
	part command-spare $(PART_MAKE) signoff-command-spare; \
	part scan-sim-spare $(PART_MAKE) scan-sim-spare; \
	part xprop-spare $(PART_MAKE) xprop-spare; \
	part equiv-spare $(PART_MAKE) equiv-spare-final; \
	part check-clocks-spare $(PART_MAKE) check-clocks-spare; \
	part check-targets-spare $(PART_MAKE) check-targets-spare; \
	part check-eco-spare $(PART_MAKE) check-eco-spare; \
	part check-handoff-spare $(PART_MAKE) check-handoff-spare; \
	part check-spares $(PART_MAKE) check-spares; \
	part revision-metal $(PART_MAKE) revision-metal; \
	part faults $(PART_MAKE) check-targets-fault check-clocks-fault check-eco-fault check-handoff-fault \
	  check-kit-rc-fault kit-update-fault kit-update-recipe-fault functional-clock-fault functional-bench-fault \
	  xprop-fault xprop-netlist-fault check-floorplan-fault equiv-fault scan-sim-fault check-eco-compact-fault \
	  check-handoff-compact-fault compact-banned-fault check-spares-fault spare-stage-fault check-clocks-spare-fault \
	  revision-metal-fault; \
	[ -z "$$missed" ] || echo "signoff: failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
