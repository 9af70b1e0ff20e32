# Paths over budget by unit

source flow/common.tcl
set stage $::env(TRIAL_STAGE)
open_stage $stage

# Time the functional mode as sign-off does, with the test controls held
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/fast/func.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set reports $build/trial
file mkdir $reports

# Name the unit of a pin or a port
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|cap_[zy][01]|sums|coef)\.} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0 && [string first . $name] < 0} {
    return port
  }
  return top
}

# Count the logic levels of one path report
proc path_levels {text} {
  return [expr {[regexp -all -line {^\s+[0-9.-]+\s+[0-9.-]+ [v^] \S+/(Y|CON|SN|QN|Q)\s} $text] - 1}]
}

# Failing ends of each unit in the core clock's group
set ends [dict create]
with_output_to_variable text {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 1}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s.*\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> endpoint slack]} continue
  set unit [unit_of $endpoint]
  dict incr ends $unit
  if {![dict exists $ends $unit,tns]} {
    dict set ends $unit,tns 0.0
    dict set ends $unit,worst 0.0
  }
  dict set ends $unit,tns [expr {[dict get $ends $unit,tns] + $slack}]
  dict set ends $unit,worst [expr {min([dict get $ends $unit,worst], $slack)}]
}

# Worst paths, each to an endpoint of its own
set channel [open $reports/${stage}_paths.rpt w]
puts $channel "Paths over budget at SS after stage $stage, period of clk [get_property [get_clocks clk] period] ps\n"
puts $channel [format "%-14s %6s %10s %9s" "end unit" failing "worst ps" "TNS ps"]
foreach key [lsort [dict keys $ends]] {
  if {[string match *,* $key]} continue
  puts $channel [format "%-14s %6d %10.1f %9.1f" $key [dict get $ends $key] [dict get $ends $key,worst] [dict get $ends $key,tns]]
}
if {![dict size $ends]} {
  puts $channel "none            0"
}
puts $channel ""
puts $channel [format "%8s %6s %-14s %-14s %-56s %s" "slack ps" levels "from unit" "to unit" startpoint endpoint]
set classes [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  with_output_to_variable text {report_checks -path_delay max -through [get_property $path endpoint] -to [get_property $path endpoint] -from [get_property $path startpoint]}
  set levels [path_levels $text]
  set from [unit_of $start]
  set to [unit_of $end]
  puts $channel [format "%8.1f %6d %-14s %-14s %-56s %s" $slack $levels $from $to $start $end]
}

# Worst path of each point that the grade's plan reads
puts $channel "\nWorst path through each point read in the plan"
puts $channel [format "%-44s %8s %6s %-56s %s" point "slack ps" levels startpoint endpoint]
set points [list \
  "correlator metric to corr_lag" {} [get_pins -quiet {u_correlator.corr_lag*/D}] \
  "accumulator add" {} [get_pins -quiet {u_correlator.g_lane*.u_lane.acc_*/D}] \
  "SRAM reads into the correlator" [get_cells -quiet {cap_*.rdata*}] [get_pins -quiet {u_correlator.*/D}] \
  "capture SRAM to read register" [get_cells -quiet {cap_*.u_ram}] [get_pins -quiet {cap_*.rdata*/D}] \
  "solver" {} [get_pins -quiet {u_ldl_solver.*/D}] \
  "coefficient sets to the multipliers" [get_cells -quiet {u_convolver.g_active*.set*}] [get_pins -quiet {u_convolver.g_mult*/D}] \
  "packet decoder and reply" {} [get_pins -quiet {u_stream_rx.*/D}] \
  "s_axis_tready and transmit out ports" {} [get_ports {s_axis_tready m_axis_*}] \
  "transmit in ports" [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}] {} \
]
foreach {point from to} $points {
  set options {}
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
  if {$path eq ""} {
    error "trial: no path through the point '$point'"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  with_output_to_variable text {report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint]}
  puts $channel [format "%-44s %8.1f %6d %-56s %s" $point [get_property $path slack] [path_levels $text] $start $end]
}
close $channel
puts "trial: wrote $reports/${stage}_paths.rpt"
