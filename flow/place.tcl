# Global placement

source flow/common.tcl
open_stage scan
set reports $build/place/reports
file mkdir $reports

# Place for timing with the stitched chains
global_placement -timing_driven -density $place_density

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_worst_slack -min > $reports/hold.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

# Report the worst register or macro input of each unit, with its depth
set worst [dict create]
set macro_inputs [get_pins -of_objects [get_cells *.u_ram] -filter "direction == input"]
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] $macro_inputs] {
  set name [get_full_name $pin]
  if {!([string match */D $name] || ([string match *.u_ram/* $name] && ![string match */clk $name]))} continue
  if {![regexp {^(u_[a-z_]+|cap_[zy][01]|sums|coef)\.} $name -> unit]} {
    set unit top
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
set channel [open $reports/units.rpt w]
puts $channel [format "%-16s %9s %6s  %s" unit "slack ps" levels endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack endpoint
  with_output_to_variable path {report_checks -path_delay max -to $endpoint}
  set levels [regexp -all -line {^\s+[0-9.-]+\s+[0-9.-]+ [v^] \S+/(Y|CON|SN|QN|Q)\s} $path]
  puts $channel [format "%-16s %9.1f %6d  %s" $unit $slack [expr {$levels - 1}] $endpoint]
}
close $channel

foreach report {wns tns hold area units} {
  puts [string trim [read [set channel [open $reports/$report.rpt]]]]
  close $channel
}

# Fail on what CI must not let pass
global_connect
check_constrained $reports/unconstrained.rpt
check_macros
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

save_stage place
