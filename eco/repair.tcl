# Repair under the raised capacitance

source eco/common.tcl
set edit_stage replace
if {[info exists ::env(ECO_EDIT_STAGE)]} {
  set edit_stage $::env(ECO_EDIT_STAGE)
}
open_stage $edit_stage $timing_corners
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
bar_banned_cells
set block [ord::get_db_block]
set reports $build/repair
file mkdir $reports

# Hold the clock trees, registers and macros as they are
lassign [clock_network] clock_nets clock_cells
foreach net $clock_nets {
  $net setDoNotTouch 1
}
set held [dict create]
foreach inst $clock_cells {
  dict set held [$inst getName] $inst
}
foreach cell [get_cells -filter "is_sequential == true"] {
  dict set held [get_full_name $cell] [$block findInst [get_full_name $cell]]
}
foreach inst [dict values $held] {
  $inst setDoNotTouch 1
}
puts "repair: [llength $clock_nets] clock nets and [dict size $held] clock cells, registers and macros held"

# Time the routed layout on extracted wires with the raised rules
extract_for_timing
report_corner_timing $reports/timing_before.rpt $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits_before.rpt

# Repair slew and load, setup, then hold
# The margins are small so that the update changes few cells. On the first
# closure the sign-off timer read setup 23 ps better and hold 2 ps worse
# than this extraction, so 5 ps of hold at FF leaves about 3 ps at
# sign-off. Ends that meet the hold margin get no padding in hand: without
# -hold_missed_only the repair put in 645 buffers where the worst end was
# 2 ps past the margin.
set kit_setup_margin 10
set kit_hold_margin 5
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $kit_setup_margin -skip_cell_moves -skip_placing_again -copy_registers off
repair_timing -hold -hold_margin $kit_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again -copy_registers off

# Pad hold into the reset synchronizers under the scan shift constraints
# As in the routed repair of the first closure, the buffers go right before
# each first stage, where shift mode checks hold from the reset ports.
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
puts "repair: $padded buffers before the reset synchronizers"

# Report the repaired layout before legalization
report_corner_timing $reports/timing_shift.rpt $timing_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
save_stage repair
