# Tool commands

# Synthesis: OUT_DIR SDC RTL_FILES...
SYNTHESIZE := gatesyn tools/synth.tcl

# Layout stages, each a Tcl script of OpenROAD commands
LAYOUT := laypnr -exit

# Versions, for tools/README.rst
TOOL_VERSIONS := gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# Log lines of a constraint that matches nothing: the synthesis's SDC-002
# for an empty query, and OpenSTA's warnings in the layout stages
UNMATCHED_SYNTHESIS := SDC-002.*(nothing is named|names nothing)
UNMATCHED_LAYOUT := \[WARNING STA-[0-9]+\] .*( not found\.| does nothing)
