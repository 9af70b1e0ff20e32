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

# Cores of each command, for the frozen RTL's levels and the patched RTL's
# The command starts a four-core testbench build whenever one of its cores is
# free, so -j 9 to 12 lets three builds run at once and -j 5 to 8 two. A build
# takes 11 to 12 GB in its last two minutes, the patched coverage build about
# 15. With three builds the frozen levels peaked at 38.9 GB (releases 1.2 and
# 1.3), with two the patched levels at 24 to 34 GB, and four patched builds
# at -j 15 ran out of memory. A third patched build would bring an estimated
# 45 GB of the 47 GB free. The tools inside the command take one or four
# threads at any -j from 4 up, so the figures do not depend on these counts.
SIGNOFF_JOBS ?= 12
SIGNOFF_JOBS_FUNCTIONAL ?= 8

# The sign-off command on a final layout: CONFIGURATION OUT_DIR [JOBS
# [FLAGS OPEN]]. Only SIGNOFF PASS passes, since the design is signed off by
# that verdict alone. SIGNOFF_FLAGS can add --record or --release. A level
# with rows in signoff/pending names its own FLAGS and, as OPEN, those rows:
# its part then also ends with SIGNOFF OPEN, by which the command says that
# all that failed is on the pending list, and is reported as open, not as
# signed off.
SIGNOFF_FLAGS ?=
define signoff_command
@mkdir -p build/signoff
@{ timeout 14400 signoff run signoff/$(1).toml -j $(or $(3),$(SIGNOFF_JOBS)) --out $(2) $(if $(5),$(4),$(SIGNOFF_FLAGS)); echo $$? > build/signoff/$(1).status; } 2>&1 \
  | tee build/signoff/$(1).log
@status=$$(cat build/signoff/$(1).status); \
verdict=$$(grep -oE '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' build/signoff/$(1).log | tail -1); \
if [ "$$verdict" = "SIGNOFF PASS" ] && [ "$$status" -eq 0 ]; then echo "signoff-command $(1): PASS"; \
elif [ -n "$(5)" ] && [ "$$verdict" = "SIGNOFF OPEN" ] && [ "$$status" -eq 0 ]; then \
  echo "signoff-command $(1): OPEN, not signed off, with $(5) pending"; \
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

# Every level to GDS and views, the sign-off command on each, then the
# project's own checks and the faults of those checks, each run even after a
# failure. scripts/signoff_parts.sh runs signoff_plan, one part a line:
# phase, lane, name and make arguments. Phases run in turn, the lanes of a
# phase side by side and the parts of a lane in order. Each part logs to
# SIGNOFF_PARTS_DIR and prints its result lines when it ends.
#
# Two makes that run the same hash rule at once can leave a partial hash and
# rebuild the kit under the other. The kit part therefore writes the shared
# hashes first, and an "old PHASE FILES" line has later phases take them as
# old (make -o). In the sign-off phase every hash is old, so a layout part
# also builds what its command and checks read, and the scan shift is called
# directly, because a level's scan-sim target starts a second make.
#
# The commands run one at a time, patched levels first so that the checks
# lane uses the cores they leave. A second command at once would add a third
# or fourth testbench build (the first release run lost three builds that
# way), and two commands at -j 4 take longer than one after the other.
# Make is called through a variable of its own, because make -n runs every
# line that names $(MAKE).
PART_MAKE = $(MAKE) --no-print-directory
SIGNOFF_PARTS_DIR ?= build/signoff/parts

define signoff_plan
prepare kit      kit                       kit $(KIT_UPDATE)/eco/kit.sha256 functional-sources spare-sources metal-sources queue-sources fast-sources

old layout build/kit_update/inputs.sha256 $(KIT_UPDATE)/eco/kit.sha256 $(FUNCTIONAL)/hash/sources.sha256 $(SPARE)/hash/sources.sha256 $(METAL)/hash/sources.sha256 $(QUEUE)/hash/sources.sha256 $(FAST)/hash/sources.sha256
layout  frozen   layout                    gds views handoff-original flow-ci
layout  frozen   kit-update                kit-update handoff-kit-update eco-frozen-start kit-update-synth
layout  frozen   functional                functional handoff-functional functional-synth
layout  compact  compact                   compact handoff-compact
layout  spare    spare                     spare handoff-spare
layout  spare    faults-bench-metal        metal-bench-fault metal-bench-wait-fault
layout  spare    faults-bench-fast         fast-bench-status-fault
layout  spare    faults-bench-queue        queue-bench-status-fault
layout  queue    queue                     queue handoff-queue queue-sources queue-synth
layout  fast     fast                      fast handoff-fast fast-sources fast-synth
layout  bench    faults-bench              functional-bench-fault

old signoff build/**/*.sha256
signoff commands command-fast              signoff-command-fast
signoff commands command-functional        signoff-command-functional
signoff commands command-compact           signoff-command-compact
signoff commands command-spare             signoff-command-spare
signoff commands command-queue             signoff-command-queue
signoff commands command                   signoff-command
signoff commands command-kit-update        signoff-command-kit-update

signoff checks   scan-sim                  scan-sim SCAN_STAGE=final
signoff checks   xprop                     xprop
signoff checks   xprop-netlist             xprop-netlist
signoff checks   xprop-final               xprop-final
signoff checks   equiv-final               equiv-final
signoff checks   check-clocks              check-clocks
signoff checks   check-targets             check-targets

signoff checks   scan-sim-kit-update       scan-sim SCAN_STAGE=kit_update/final
signoff checks   xprop-kit-update          xprop-kit-update
signoff checks   equiv-kit-update          equiv-kit-update
signoff checks   check-clocks-kit-update   check-clocks-kit-update
signoff checks   check-targets-kit-update  check-targets-kit-update
signoff checks   check-eco                 check-eco
signoff checks   check-handoff             check-handoff
signoff checks   check-kit-rc              check-kit-rc

signoff checks   scan-sim-functional       scan-sim SCAN_STAGE=$(FUNCTIONAL_STAGE) SCAN_CHAINS=$(FUNCTIONAL)/patch/chains.tsv
signoff checks   xprop-functional          xprop-functional
signoff checks   equiv-functional          equiv-functional
signoff checks   check-clocks-functional   check-clocks-functional
signoff checks   check-targets-functional  check-targets-functional
signoff checks   check-eco-functional      check-eco-functional
signoff checks   check-handoff-functional  check-handoff-functional

signoff checks   scan-sim-compact          scan-sim SCAN_STAGE=$(COMPACT_STAGE)/final SCAN_CHAINS=$(COMPACT_FINAL_CHAINS)
signoff checks   xprop-compact             xprop-compact
signoff checks   equiv-compact             equiv-compact-final
signoff checks   check-clocks-compact      check-clocks-compact
signoff checks   check-targets-compact     check-targets-compact
signoff checks   check-eco-compact         check-eco-compact
signoff checks   check-handoff-compact     check-handoff-compact

signoff checks   scan-sim-spare            scan-sim SCAN_STAGE=$(SPARE_STAGE)/final SCAN_CHAINS=$(SPARE_FINAL_CHAINS)
signoff checks   xprop-spare               xprop-spare
signoff checks   equiv-spare               equiv-spare-final
signoff checks   check-clocks-spare        check-clocks-spare
signoff checks   check-targets-spare       check-targets-spare
signoff checks   check-eco-spare           check-eco-spare
signoff checks   check-handoff-spare       check-handoff-spare
signoff checks   check-spares              check-spares
signoff checks   revision-metal            revision-metal

signoff checks   revision-read-spare       revision-read-spare

signoff checks   scan-sim-queue            scan-sim SCAN_STAGE=$(QUEUE_STAGE)/final SCAN_CHAINS=$(QUEUE_FINAL_CHAINS)
signoff checks   xprop-queue               xprop-queue
signoff checks   equiv-queue               equiv-queue-final
signoff checks   check-clocks-queue        check-clocks-queue
signoff checks   check-targets-queue       check-targets-queue
signoff checks   check-eco-queue           check-eco-queue
signoff checks   check-handoff-queue       check-handoff-queue
signoff checks   check-spares-queue        check-spares-queue
signoff checks   revision-read-queue       revision-read-queue

signoff checks   scan-sim-fast             scan-sim SCAN_STAGE=$(FAST_STAGE)/final SCAN_CHAINS=$(FAST_FINAL_CHAINS)
signoff checks   xprop-fast                xprop-fast
signoff checks   equiv-fast                equiv-fast-final
signoff checks   check-clocks-fast         check-clocks-fast
signoff checks   check-targets-fast        check-targets-fast
signoff checks   check-eco-fast            check-eco-fast
signoff checks   check-handoff-fast        check-handoff-fast
signoff checks   check-spares-fast         check-spares-fast
signoff checks   revision-read-fast        revision-read-fast

signoff checks   faults                    check-targets-fault check-clocks-fault check-eco-fault check-handoff-fault check-kit-rc-fault kit-update-fault kit-update-recipe-fault functional-clock-fault xprop-fault xprop-netlist-fault check-floorplan-fault equiv-fault scan-sim-fault check-eco-compact-fault check-handoff-compact-fault compact-banned-fault check-spares-fault spare-stage-fault check-clocks-spare-fault revision-metal-fault
endef

signoff: export SIGNOFF_PLAN = $(signoff_plan)
signoff:
	@printf '%s\n' "$$SIGNOFF_PLAN" | SIGNOFF_PART_MAKE='$(PART_MAKE)' bash scripts/signoff_parts.sh $(SIGNOFF_PARTS_DIR)
