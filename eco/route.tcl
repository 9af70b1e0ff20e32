# Legalization, routing and fill

source eco/common.tcl
open_stage repair $timing_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
bar_banned_cells
set block [ord::get_db_block]
set reports $build/final/reports
file mkdir $reports

# Read the cells and pins of the start, and the clock pins that a
# functional patch added, each as its net, instance and pin
set cells [read_records $start_cells]
set pins [read_records $start_pins]
set clock_pins [dict create]
if {[file exists $build/patch/clock_leaves.txt]} {
  set channel [open $build/patch/clock_leaves.txt]
  while {[gets $channel line] >= 0} {
    lassign $line leaf inst pin
    dict lappend clock_pins $leaf [list $inst $pin]
  }
  close $channel
}
global_route -start_incremental

# Legalize new and resized cells around the others
# Cells left as the start had them are locked, so that their wires stay and
# only the changed nets are routed again.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed
}
puts "route: $changed new, resized or replaced cells to legalize"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Drop the wires of every net whose pins changed or moved
set rerouted 0
set channel [open $reports/rerouted_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
  if {[$net getSigType] eq "CLOCK"} {
    set allowed [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : {}}]
    set kept [lmap pin [net_pins $net] {
      if {[lrange $pin 0 1] in $allowed} continue
      set pin
    }]
    set before [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    if {$kept ne $before} {
      error "the pins of clock net $name changed"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $channel $name
  incr rerouted
}
close $channel
puts "route: $rerouted nets to route again, listed in $reports/rerouted_nets.txt"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Repair antennas and route what the repair changed
repair_antennas
detailed_route -output_drc $reports/drc_antenna.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/antenna.rpt"
}
puts "route: no antenna violations"

# Fill every row again
filler_placement -prefix FILL_ $fill_cells
global_connect
check_placement

# Check what the router and the fill left
detailed_route -check_only -output_drc $reports/drc_check.rpt
check_router_report $reports/drc_check.rpt
check_wiring
check_supplies
check_macros

# Release the nets and cells that the repair held, as the start had none
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

save_stage final
