# Late kit update

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit_update/kit
KIT_WORK := build/kit_work
KIT_RC_LAYOUT ?= build/final/$(DESIGN).odb

.PHONY: kit check-kit-rc check-kit-rc-fault

# Inputs of the kit: the writer and every file of the installed platform.
# The kit is written again when the content of one of them changes.
kit_inputs := eco/kit_update.py $(sort $(shell find $(KIT_PLATFORM) -type f -o -type l))

build/kit_update/inputs.sha256: $(kit_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(kit_inputs) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "kit: inputs changed"; fi

FORCE:

# Filtered libraries, scaled RC and a copy of the rest of the platform
kit: $(KIT_DIR)/banned_cells.txt
$(KIT_DIR)/banned_cells.txt: build/kit_update/inputs.sha256
	@echo "== kit"
	@mkdir -p $(KIT_WORK)
	@start=$$(date +%s); \
	if ! timeout 600 $(PYTHON) eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_DIR) --work $(KIT_WORK) \
	    --plan $(KIT_WORK)/plan_kit_update.rst > $(KIT_WORK)/kit.log 2>&1; then \
	  tail -20 $(KIT_WORK)/kit.log; echo "kit: FAIL, see $(KIT_WORK)/kit.log"; exit 1; fi; \
	grep -E '^(liberty .*, [1-9][0-9]* removed|banned|lef|setRC|rcx_patterns|read check: [0-9])' $(KIT_WORK)/kit.log; \
	echo "kit: done in $$(( $$(date +%s) - start )) s, see $(KIT_WORK)/kit.log"

# Extract the layout with the installed and the given rules, then fit the rise
# by layer group: run_rc_check WORK_DIR RULES
run_rc_check = mkdir -p $(1); \
  KIT_RC_LAYOUT=$(KIT_RC_LAYOUT) KIT_RC_WORK=$(1) KIT_RC_RULES=$(2) \
    timeout 900 $(LAYOUT) eco/kit_rc_extract.tcl > $(1)/extract.log 2>&1 \
    || { tail -20 $(1)/extract.log; echo "check-kit-rc: FAIL, extraction failed, see $(1)/extract.log"; exit 1; }; \
  grep '^kit rc:' $(1)/extract.log; \
  $(PYTHON) eco/kit_rc_fit.py --def $(1)/layout.def --installed $(1)/installed.spef --raised $(1)/raised.spef \
    > $(1)/fit.log 2>&1

# The raised rules must raise M1 to M3 by 10% and M4 to M7 by 6%
check-kit-rc: $(KIT_DIR)/banned_cells.txt
	@echo "== check-kit-rc on $(KIT_RC_LAYOUT)"
	@start=$$(date +%s); \
	$(call run_rc_check,$(KIT_WORK)/rc_check,$(KIT_DIR)/rcx_patterns.rules) \
	  || { cat $(KIT_WORK)/rc_check/fit.log; exit 1; }; \
	cat $(KIT_WORK)/rc_check/fit.log; \
	echo "check-kit-rc: done in $$(( $$(date +%s) - start )) s"

# The same check on an unscaled copy of the rules must fail on both rises
check-kit-rc-fault:
	@echo "== check-kit-rc-fault on $(KIT_RC_LAYOUT)"
	@mkdir -p $(KIT_WORK)/rc_fault
	@cp $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_WORK)/rc_fault/rcx_patterns.rules
	@cmp -s $(KIT_PLATFORM)/rcx_patterns.rules $(KIT_WORK)/rc_fault/rcx_patterns.rules \
	  || { echo "check-kit-rc-fault: FAIL, the copy of the rules differs from the installed rules"; exit 1; }
	@start=$$(date +%s); \
	if $(call run_rc_check,$(KIT_WORK)/rc_fault,$(KIT_WORK)/rc_fault/rcx_patterns.rules); then \
	  cat $(KIT_WORK)/rc_fault/fit.log; echo "check-kit-rc-fault: FAIL, the check passed unscaled rules"; exit 1; fi; \
	cat $(KIT_WORK)/rc_fault/fit.log; \
	grep -q 'FAIL, M1 to M3 rise is 0.00%.*M4 to M7 rise is 0.00%' $(KIT_WORK)/rc_fault/fit.log \
	  || { echo "check-kit-rc-fault: FAIL, the check failed for another reason"; exit 1; }; \
	echo "check-kit-rc-fault: PASS, the check caught the unscaled rules in $$(( $$(date +%s) - start )) s"
