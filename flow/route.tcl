# Routing

source flow/common.tcl
open_stage cts $timing_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set reports $build/route/reports
file mkdir $reports

# Route globally
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
set congestion $reports/congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion -guide_file $reports/route.guide

# Stop on overflow
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global routing left overflow, see $congestion"
}
puts "global route: no overflow"

# Stop if timing on the global routes is far off
estimate_parasitics -global_routing
report_corner_timing $reports/timing_global.rpt $timing_corners
report_clock_tree $reports/tree_global.rpt $timing_corners
set setup [corner_slack max SS]
set hold [tcl::mathfunc::min [corner_slack min SS] [corner_slack min FF]]
if {$setup < $routed_setup_floor || $hold < $routed_hold_floor} {
  error [format "timing on the global routes is far off: setup %.1f ps, hold %.1f ps" $setup $hold]
}

# Repair antennas
# The kit's technology LEF has no antenna rules and the library has no
# diode, so the repair finds nothing to do. It stays for a kit that has them.
repair_antennas
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations on the global routes: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes, see $reports/antenna_global.rpt"
}

# Route in detail
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Check what the router left
detailed_route -check_only -output_drc $reports/drc_check.rpt
check_router_report $reports/drc_check.rpt
check_antennas -report_file $reports/antenna.rpt
check_wiring
report_design_area > $reports/area.rpt
puts [string trim [read [set channel [open $reports/area.rpt]]]]
close $channel

# Save, then time the routed layout on extracted wires
save_stage route
extract_for_timing
report_corner_timing $reports/timing.rpt $timing_corners
report_clock_tree $reports/tree.rpt $timing_corners
