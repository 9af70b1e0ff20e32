# Fast grade settings, over the spare-cell base's

source flow/spare.tcl

# Constraints
set flow_sdc constraints/fast/flow.sdc
set mode_constraints constraints/fast

# Floorplan
# The released outline, 2,975 sites by 458 rows of core (see the plan,
# Fast grade)
set core_utilization 0.57
set core_width 160.650
set core_height 123.660

# Placement
set place_density 0.65

# Spare islands
# The capture channels lie between the grid's columns here, so the read
# registers beside the capture macros get islands of their own (see the
# plan, Fast grade)
set spare_channel_rows 3

# Revision ties
set revision_value 0x02
