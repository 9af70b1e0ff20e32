# Spare-cell base of the compact derivative

SPARE := build/spare
SPARE_KIT := $(KIT_UPDATE_KIT)
SPARE_ENV = FLOW_BUILD=$(SPARE) FLOW_PLATFORM=$(SPARE_KIT) FLOW_VARIANT=spare \
  FLOW_BANNED=$(SPARE_KIT)/banned_cells.txt
SPARE_SETUP := $(FLOW_SETUP) flow/compact.tcl flow/spare.tcl flow/spares.tcl flow/scan_reorder.tcl $(KIT_UPDATE)/eco/kit.sha256
SPARE_SOURCES := $(SPARE)/src
SPARE_SOURCES_DONE := $(SPARE_SOURCES)/done
SPARE_DESIGN := $(SPARE)/design.json
SPARE_PATCHES := $(FUNCTIONAL_PATCHES) eco/revision.patch
SPARE_SOURCES_INPUTS := $(SPARE_PATCHES) flow/spare.mk design.json $(DESIGN_FILES) $(wildcard tb/*)
SPARE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(SPARE_DESIGN)'))['files']))")

# The revision patch adds this file ahead of its user
SPARE_NEW_RTL := rtl/revision_ties.sv
SPARE_NEW_RTL_BEFORE := rtl/stream_rx.sv

$(SPARE)/hash/sources.sha256: $(SPARE_SOURCES_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(SPARE_SOURCES_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "spare sources: inputs changed"; fi

# Patched copies of the RTL and testbench, and the design file that names
# them. The frozen rtl/ and tb/ stay as they are.
spare-sources: $(SPARE_SOURCES_DONE)
$(SPARE_SOURCES_DONE): $(SPARE)/hash/sources.sha256
	@echo "== spare sources"
	@rm -rf $(SPARE_SOURCES) $(SPARE_SOURCES).new
	@mkdir -p $(SPARE_SOURCES).new
	@cp -r rtl tb $(SPARE_SOURCES).new/
	@for patch in $(SPARE_PATCHES); do \
	  [ -s $$patch ] || { echo "spare sources: FAIL, $$patch is missing or empty"; exit 1; }; \
	  echo "spare sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(SPARE_SOURCES).new < $$patch \
	    || { echo "spare sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@test -s $(SPARE_SOURCES).new/$(SPARE_NEW_RTL) || { echo "spare sources: FAIL, no $(SPARE_NEW_RTL)"; exit 1; }
	@$(PYTHON) -c "import json; design = json.load(open('design.json')); \
	  files = design['files']; files.insert(files.index('$(SPARE_NEW_RTL_BEFORE)'), '$(SPARE_NEW_RTL)'); \
	  design['files'] = [name.replace('rtl/', '$(SPARE_SOURCES)/rtl/', 1) for name in files]; \
	  design['bench']['files'] = [name.replace('tb/', '$(SPARE_SOURCES)/tb/', 1) for name in design['bench']['files']]; \
	  design['bench']['plusargs'] += '$(FUNCTIONAL_RUNS)'.split(','); \
	  json.dump(design, open('$(SPARE_DESIGN)', 'w'), indent=2); print('spare sources: wrote $(SPARE_DESIGN)')"
	@mv $(SPARE_SOURCES).new $(SPARE_SOURCES)
	@touch $@
$(SPARE_DESIGN): $(SPARE_SOURCES_DONE)

.PHONY: spare-sources

$(eval $(call derivative_flow,spare,SPARE))
