# Worst paths through the functional patch's cells

source eco/common.tcl
set corner $::env(ECO_CORNER)
set report $::env(ECO_REPORT)
read_platform $corner
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_for_timing

# Collect the output pins of the added cells
set channel [open $::env(ECO_ADDED)]
set pins {}
while {[gets $channel line] >= 0} {
  set name [lindex $line 0]
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend pins $pin
  }
}
close $channel
if {![llength $pins]} {
  error "no output pin of an added cell was found"
}
puts "paths: [llength $pins] output pins of added cells at $corner"

# Write the worst setup and hold path through each, worst first, in the
# time unit of the Liberty files (ps)
set channel [open $report w]
foreach side {max min} {
  set worst {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay $side] 0]
    if {$path eq ""} continue
    lappend worst [list [get_property $path slack] [get_full_name $pin] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $channel "[expr {$side eq "max" ? "setup" : "hold"}] slack in ps, through, from, to"
  foreach entry [lsort -real -index 0 $worst] {
    puts $channel [format "%8.1f  %s  %s  %s" [lindex $entry 0] {*}[lrange $entry 1 end]]
  }
  puts $channel ""
}
close $channel
puts "paths: written to $report"
