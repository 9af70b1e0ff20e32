# Fill and final timing

source flow/common.tcl
open_stage eco $final_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set reports $build/final/reports
file mkdir $reports

# Fill every row
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement

# Check that the fill left the router's work clean
detailed_route -check_only -output_drc $reports/drc.rpt
check_router_report $reports/drc.rpt
check_wiring
check_supplies

# Save before extraction, which drops the router's patches
save_stage final

# Report timing and the trees on extracted wires
extract_for_timing
report_corner_timing $reports/timing.rpt $final_corners
report_clock_tree $reports/tree.rpt $final_corners
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
foreach report {timing tree area} {
  puts [string trim [read [set channel [open $reports/$report.rpt]]]]
  close $channel
}
