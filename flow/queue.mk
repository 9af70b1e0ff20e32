# Status queue repair: release 1.4's function with a status queue of six
# packets, closed again at 1.0 GHz as the spare-cell base

QUEUE := build/queue
QUEUE_KIT := $(KIT_UPDATE_KIT)
QUEUE_ENV = FLOW_BUILD=$(QUEUE) FLOW_PLATFORM=$(QUEUE_KIT) FLOW_VARIANT=queue \
  FLOW_BANNED=$(QUEUE_KIT)/banned_cells.txt
QUEUE_SETUP := $(SPARE_SETUP) flow/queue.tcl
QUEUE_SOURCES := $(QUEUE)/src
QUEUE_SOURCES_DONE := $(QUEUE_SOURCES)/done
QUEUE_DESIGN := $(QUEUE)/design.json
QUEUE_PATCHES := eco/status.patch eco/tb_status.patch
QUEUE_SOURCES_INPUTS := $(QUEUE_PATCHES) flow/queue.mk $(metal_sources_inputs)
QUEUE_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(QUEUE_DESIGN)'))['files']))")

$(QUEUE)/hash/sources.sha256: $(QUEUE_SOURCES_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(QUEUE_SOURCES_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "queue sources: inputs changed"; fi

# Copies of release 1.4's RTL and testbench with the status queue of six
# packets and the testbench's runs of rejected beats on top. The design file
# names them, with release 1.4's clocks and constraints.
queue-sources: $(QUEUE_SOURCES_DONE)
$(QUEUE_SOURCES_DONE): $(QUEUE)/hash/sources.sha256 $(METAL_SOURCES_DONE)
	@echo "== queue sources"
	@rm -rf $(QUEUE_SOURCES) $(QUEUE_SOURCES).new
	@mkdir -p $(QUEUE_SOURCES).new
	@cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(QUEUE_SOURCES).new/
	@for patch in $(QUEUE_PATCHES); do \
	  [ -s $$patch ] || { echo "queue sources: FAIL, $$patch is missing or empty"; exit 1; }; \
	  echo "queue sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(QUEUE_SOURCES).new < $$patch \
	    || { echo "queue sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c "import json; design = json.load(open('$(METAL_DESIGN)')); \
	  design['files'] = [name.replace('$(METAL_SOURCES)/', '$(QUEUE_SOURCES)/', 1) for name in design['files']]; \
	  design['bench']['files'] = [name.replace('$(METAL_SOURCES)/', '$(QUEUE_SOURCES)/', 1) for name in design['bench']['files']]; \
	  json.dump(design, open('$(QUEUE_DESIGN)', 'w'), indent=2); print('queue sources: wrote $(QUEUE_DESIGN)')"
	@mv $(QUEUE_SOURCES).new $(QUEUE_SOURCES)
	@touch $@
$(QUEUE_DESIGN): $(QUEUE_SOURCES_DONE)

.PHONY: queue-sources

$(eval $(call derivative_flow,queue,QUEUE))
