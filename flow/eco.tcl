# Routed repair

source flow/common.tcl
open_stage route $timing_corners
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set reports $build/eco/reports
file mkdir $reports

# Time the routed layout on extracted wires
extract_for_timing
report_corner_timing $reports/timing_before.rpt $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_before.rpt

# Note each cell's master before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and load, setup, then hold
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Pad hold into the reset synchronizers under the scan shift constraints
# The flow's constraints drop hold from the reset ports into the first
# synchronizer stages, and the shift mode checks it there. Reading a named
# mode replaces the flow's constraints in this session. Buffers go right
# before each first stage, so that the ports' paths through the reset
# bypass, which the flow bounds to one core period, keep their time.
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]
report_corner_timing $reports/timing_shift_before.rpt $timing_corners
set padded 0
foreach pin [get_pins *.rst_meta*/D] {
  while {[get_property $pin slack_min] < $reset_hold_target} {
    if {[incr padded] > 40} {
      error "hold at the reset synchronizers is still short after 40 buffers"
    }
    insert_buffer -buffer_cell $reset_hold_buffer -load_pins $pin \
      -buffer_name reset_hold -net_name reset_hold
  }
  puts [format "%s: hold %.1f ps in scan shift" [get_full_name $pin] [get_property $pin slack_min]]
}
puts "eco: $padded buffers before the reset synchronizers"

# Legalize new and resized cells around the others
# Cells that the repair left as they were are locked, so that their wires
# stay and only the changed nets are routed again.
set changed 0
set locked {}
set channel [open $reports/changed_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    puts $channel "new $name $master"
  } elseif {[dict get $masters $name] ne $master} {
    puts $channel "resized $name [dict get $masters $name] $master"
  } else {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  incr changed
}
close $channel
puts "eco: $changed new or resized cells, listed in $reports/changed_cells.txt"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/drc_check.rpt
check_router_report $reports/drc_check.rpt
global_connect
check_wiring

# Save, then time the result on extracted wires in the shift mode
save_stage eco
extract_for_timing
report_corner_timing $reports/timing_shift.rpt $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
