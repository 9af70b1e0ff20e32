# Settings of the compact derivative, over flow/settings.tcl
#
# Release 1.1's function in a smaller outline, from synthesis on the kit
# update's copy of the kit. The plan's section "Compact derivative" derives
# each figure here.

# Floorplan
# The derivative's synthesis gives 7,842.5 um2 of standard cells in its scan
# netlist and 3,257.9 um2 of macros, 11,100.4 um2 in all. At 62% that is
# 17,904 um2 of core. The die keeps the released margins (53 sites west
# and east, eight rows south and north) and stays exactly 1.3:1 by site
# count: 434 rows give a die 121.500 um high and 2,925 sites (157.950 um)
# wide, and a core of 2,819 sites by 434 rows, 152.226 x 117.180 um
# (17,838 um2), where the start is 62.2%.
set core_utilization 0.62
set core_width 152.226
set core_height 117.180

# Pins
# Release 1.1's pin order, each edge's pins spread evenly over its room.
# M4 and M5 tracks both start at 0.012 um and repeat every 0.048 um.
set pin_order_file flow/pin_order.txt
set pin_track_offset 0.012
set pin_track_pitch 0.048
set pin_half_length 0.042
set pin_width 0.024

# Placement
# The core starts at 62% of standard cells and macros, so the placer's
# target density must stand above that.
set place_density 0.72

# Clock tree
# Each scan input with less hold slack than this at SS or FF gets a delay
# buffer ahead of it (see the plan, Hold on the scan hops)
set scan_hold_margin 15
set scan_hold_buffer BUFx2_ASAP7_75t_R

# Routed repair
# Sign-off read the chain heads' scan_in ports 1 ps under the flow's worst
# hold at FF, so the routed repair keeps a wider hold margin than released.
set eco_hold_margin 14
