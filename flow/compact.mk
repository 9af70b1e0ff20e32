# Compact derivative

COMPACT := build/compact
COMPACT_KIT := $(KIT_UPDATE_KIT)
COMPACT_ENV = FLOW_BUILD=$(COMPACT) FLOW_PLATFORM=$(COMPACT_KIT) FLOW_VARIANT=compact \
  FLOW_BANNED=$(COMPACT_KIT)/banned_cells.txt
COMPACT_SETUP := $(FLOW_SETUP) flow/compact.tcl $(KIT_UPDATE)/eco/kit.sha256
COMPACT_SOURCES_DONE := $(FUNCTIONAL_SOURCES)/done
COMPACT_SOURCES_INPUTS := $(functional_sources_inputs)
COMPACT_RTL = $(FUNCTIONAL_RTL)

$(eval $(call derivative_flow,compact,COMPACT))

.PHONY: compact-pin-order

# Write the pin order that the derivative keeps, from release 1.1's hand-off.
# The file is committed, so the derivative builds without the released
# closures; check-handoff-compact compares the result with the hand-off.
compact-pin-order: $(FUNCTIONAL_HANDOFF)/done
	@{ echo "# Pin order of release 1.1, kept by the compact derivative: edge, order along the edge, port"; \
	  echo "# Written by make compact-pin-order from the functional ECO's hand-off pin order"; \
	  awk 'NR > 1 && $$3 != "VDD" && $$3 != "VSS" { print $$1, $$2, $$3 }' $(FUNCTIONAL_HANDOFF)/$(DESIGN)_pins.txt; } > flow/pin_order.txt
	@echo "compact-pin-order: wrote $$(grep -vc '^#' flow/pin_order.txt) pins to flow/pin_order.txt"
