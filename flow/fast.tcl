# Fast grade settings, over the spare-cell base's

source flow/spare.tcl

# Constraints
set flow_sdc constraints/fast/flow.sdc
set mode_constraints constraints/fast

# Revision ties
set revision_value 0x02
