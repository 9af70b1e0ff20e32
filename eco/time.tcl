# Kit update timing

source eco/common.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set database $::env(ECO_DATABASE)
set report $::env(ECO_REPORT)
file mkdir [file dirname $report]

# Read one corner of the kit and the database
read_platform $corner
read_db $database

# Count the instances of banned cells
# The kit copy has no timing model for them, so paths through them go untimed.
set banned [banned_cells]
set banned_count 0
set banned_untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    incr banned_count
    set no_model [expr {[get_property [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] liberty_cell] in {"" NULL}}]
    incr banned_untimed $no_model
    puts "banned: [$inst getName] [[$inst getMaster] getName][expr {$no_model ? ", no timing model" : ""}]"
  }
}

# Time the sign-off mode on extracted wires
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
extract_for_timing

# Collect worst slack, failing ends and TNS on each side
set figures [list database $database corner $corner mode $mode banned_instances $banned_count \
  banned_untimed $banned_untimed]
foreach {check side} {setup max hold min} {
  set slack [corner_slack $side default]
  with_output_to_variable ends {report_checks -path_delay $side -format end \
    -group_path_count 100000 -slack_max 0 -digits 1}
  lassign [failing_ends $ends] count total
  lappend figures ${check}_worst_ps [format %.1f $slack] ${check}_failing $count \
    ${check}_tns_ps [format %.1f $total]
}

# Count limit violations and untimed ends
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
  with_output_to_variable text {report_check_types $option -violators}
  lappend figures ${kind}_violations [regexp -all -line {\(VIOLATED\)} $text]
}
with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
set untimed 0
regexp {There are ([0-9]+) unconstrained endpoints} $text -> untimed
lappend figures untimed_endpoints $untimed

# Measure the trees: slowest clock pin edge and the port registers' distance from the mean
set tree [file rootname $report].tree
report_clock_tree $tree default
set channel [open $tree]
set clock_slew 0.0
set port_spread 0.0
foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
  set clock_slew [expr {max($clock_slew, [lindex $line 7])}]
  set port_spread [expr {max($port_spread, [lindex $line 8])}]
}
close $channel
lappend figures clock_slew_ps [format %.1f $clock_slew] port_spread_ps [format %.1f $port_spread]

# Write the figures, then the worst paths
set channel [open $report w]
foreach {key value} $figures {
  puts $channel [format "%-24s %s" $key $value]
  puts [format "%-24s %s" $key $value]
}
puts $channel "\nWorst slack by path group"
foreach {check side} {setup max hold min} {
  dict for {group slack} [group_slacks $side default] {
    puts $channel [format "%-6s %-12s %9.1f" $check $group $slack]
  }
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $report].setup
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $report].hold
if {$untimed > 0} {
  puts [string range $text 0 2000]
}
puts "time: $corner $mode written to $report"
