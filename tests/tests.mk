# Project tests outside the sign-off tool

PYTHON ?= python3
RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeram7_128x64.sv rtl/models/fakeram7_64x28.sv

.PHONY: test-model test-solver xprop xprop-fault

# Reference model and solver arithmetic
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Solver unit testbench against the model's vectors
test-solver:
	bash tests/solver/run.sh

# Four-state run: no control output is unknown after reset
build/xprop/files.f: design.json
	mkdir -p build/xprop
	printf '%s\n' tb/cell_models.sv $(MACRO_MODELS) $(RTL_FILES) tests/xprop/xprop_tb.sv > $@

xprop: build/xprop/files.f
	tools/fourstate.sh build/xprop/files.f xprop_tb

# The same check on a copy whose status queue lost a reset must fail
xprop-fault: build/xprop/files.f
	bash tests/xprop/fault.sh build/xprop/fault
	if tools/fourstate.sh build/xprop/fault/files.f xprop_tb; then \
	  echo "xprop-fault: FAIL, the check passed a design with a lost reset"; exit 1; \
	else \
	  echo "xprop-fault: PASS, the check caught the lost reset"; fi
