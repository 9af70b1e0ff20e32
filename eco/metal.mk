# Release 1.4's sources: the spare-cell base's RTL with the metal change,
# and the testbench with its runs. The status queue repair and the fast
# grade are built from them.

METAL := build/metal
METAL_SOURCES := $(METAL)/src
METAL_SOURCES_DONE := $(METAL_SOURCES)/done
METAL_DESIGN := $(METAL)/design.json
METAL_PATCHES := eco/metal.patch eco/tb_metal.patch eco/tb_wait.patch
METAL_RUNS := +test=state_wait
METAL_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))")

.PHONY: metal-sources

# The sources run again when the content of their inputs changes, since
# the hash file is rewritten only then.
metal_sources_inputs := $(METAL_PATCHES) eco/metal.mk $(SPARE_SOURCES_INPUTS)
$(METAL)/hash/sources.sha256: $(metal_sources_inputs) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "metal sources: inputs changed"; fi

# Patched copies of the RTL and testbench: the base's, with the metal
# change and its testbench on top. The design file names them.
metal-sources: $(METAL_SOURCES_DONE)
$(METAL_SOURCES_DONE): $(METAL)/hash/sources.sha256 $(SPARE_SOURCES_DONE)
	@echo "== metal sources"
	@rm -rf $(METAL_SOURCES) $(METAL_SOURCES).new
	@mkdir -p $(METAL_SOURCES).new
	@cp -r $(SPARE_SOURCES)/rtl $(SPARE_SOURCES)/tb $(METAL_SOURCES).new/
	@for patch in $(METAL_PATCHES); do \
	  [ -s $$patch ] || { echo "metal sources: FAIL, $$patch is missing or empty"; exit 1; }; \
	  echo "metal sources: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(METAL_SOURCES).new < $$patch \
	    || { echo "metal sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) -c "import json; design = json.load(open('$(SPARE_DESIGN)')); \
	  design['files'] = [name.replace('$(SPARE_SOURCES)/', '$(METAL_SOURCES)/', 1) for name in design['files']]; \
	  design['bench']['files'] = [name.replace('$(SPARE_SOURCES)/', '$(METAL_SOURCES)/', 1) for name in design['bench']['files']]; \
	  design['bench']['plusargs'] += '$(METAL_RUNS)'.split(','); \
	  json.dump(design, open('$(METAL_DESIGN)', 'w'), indent=2); print('metal sources: wrote $(METAL_DESIGN)')"
	@mv $(METAL_SOURCES).new $(METAL_SOURCES)
	@touch $@
$(METAL_DESIGN): $(METAL_SOURCES_DONE)
