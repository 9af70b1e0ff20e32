# Fast grade settings, over the spare-cell base's

source flow/spare.tcl

# Constraints
set flow_sdc constraints/fast/flow.sdc
set mode_constraints constraints/fast

# Revision ties
set revision_value 0x02

# Timing repair
# At 813.8 ps the hold padding of fb_rst_n's paths into the update
# controller's status words costs their functional paths up to 80 ps, so
# setup is repaired once more after hold
set setup_after_hold 1

# Routed repair
# Sign-off read the reset synchronizers' first stages 2 ps under the flow
# in scan shift at FF (8.6 ps against 10.5 ps), so their padding aims
# higher to keep the 10 ps hold aim
set reset_hold_target 14
