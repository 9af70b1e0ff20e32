# Clock tree

source flow/common.tcl
open_stage place $timing_corners
set reports $build/cts/reports
file mkdir $reports

# Take the SRAM clock pins off the clock net
# Left on it, the tree builder gives the macros a tree of their own that
# reaches them far ahead of the registers that they talk to.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Build the trees
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew

# Fail unless a clock net comes from its port through buffers alone
proc check_ungated {net port} {
  while {[get_ports -quiet -of_objects $net] eq ""} {
    set cell [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {![get_property [get_property $cell liberty_cell] is_buffer]} {
      error "[get_full_name $net] comes through [get_full_name $cell], not a buffer"
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {[get_full_name [get_ports -of_objects $net]] ne $port} {
    error "[get_full_name $net] does not come from $port"
  }
}

# Hang each SRAM two levels above the leaf of its own read register
# The macro pin takes 25 fF, which on the leaf net itself slows the edge at
# every register there. A buffer of its own on the leaf's parent net came
# 20 to 35 ps late at SS, since it drives the pin and the long way to the
# macro's edge, so the buffer hangs one level higher.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin $sram_clock_pins {
  set ram [[$pin getInst] getName]
  set wrapper [string range $ram 0 [expr {[string last . $ram] - 1}]]
  set register [lindex [get_cells -filter "is_sequential == true" $wrapper.rdata*] 0]
  set leaf [get_nets -of_objects [get_pins -of_objects $register -filter "is_clock == true"]]
  set leaf_buffer [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
  set parent [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction == input"]]
  set parent_buffer [get_cells -of_objects [get_pins -of_objects $parent -filter "direction == output"]]
  set parent [get_nets -of_objects [get_pins -of_objects $parent_buffer -filter "direction == input"]]
  check_ungated $parent clk
  $pin connect [$block findNet [get_full_name $parent]]
  set box [$pin getBBox]
  set side [expr {[[$pin getInst] getOrient] eq "MY" ? 1 : -1}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $side * ($macro_halo + 1.0)}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $ram/clk] \
    -location [list $x $y] -buffer_name ${wrapper}_clock -net_name ${wrapper}_clock
  puts "$ram/clk hangs on [get_full_name $parent], above the leaf of [get_full_name $register]"
}

# Read the constraints again, now that port budgets can refer to the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $reports/tree_built.rpt $timing_corners
report_corner_timing $reports/timing_built.rpt $timing_corners

# Reorder each chain by clock leaf, where the settings ask for it
# A hop between two leaves loses about 10 ps of hold at FF to the derate on
# the clock path below their common point, and most such hops then need a
# delay buffer. The reordered chains are listed in cts/chains.tsv.
if {[info exists scan_reorder] && $scan_reorder} {
  source flow/scan_reorder.tcl
  file mkdir $build/cts
  reorder_chains $build/scan/chains.tsv $build/cts/chains.tsv FF
  estimate_parasitics -placement
}

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair setup again where the settings ask for it. Hold padding of the
# reset ports' scan-shift paths can land on the data pin of a register whose
# functional path is near its budget.
if {[info exists setup_after_hold] && $setup_after_hold} {
  repair_timing -setup -setup_margin $setup_margin
}

# Pad short scan hops to a hold margin of their own, where the settings
# give one. A flop's QN straight into the next scan input is the closest
# hold check of the design, and a delay buffer there costs no functional
# path any time.
if {[info exists scan_hold_margin]} {
  set padded 0
  for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach pin [get_pins */SI] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $scan_hold_margin} {
        lappend short $pin
      }
    }
    puts "scan hold: round $round, [llength $short] scan inputs under $scan_hold_margin ps"
    if {![llength $short]} break
    foreach pin $short {
      insert_buffer -buffer_cell $scan_hold_buffer -load_pins $pin \
        -buffer_name scan_hold -net_name scan_hold
      incr padded
    }
  }
  puts "scan hold: $padded buffers ahead of scan inputs"
}

# Legalize
detailed_placement
check_placement
estimate_parasitics -placement

# Report
report_clock_tree $reports/tree.rpt $timing_corners
report_corner_timing $reports/timing.rpt $timing_corners
report_clock_skew > $reports/skew.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt

# Report each SRAM's clock arrival at both corners
set channel [open $reports/sram_clocks.rpt w]
puts $channel [format "%-18s %8s %8s" "SRAM clock pin" "SS ps" "FF ps"]
foreach pin $sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  set arrivals [lmap corner $timing_corners {clock_pin_latency [get_pins $name] clk $corner}]
  puts $channel [format "%-18s %8.1f %8.1f" $name {*}$arrivals]
}
close $channel
puts [string trim [read [set channel [open $reports/area.rpt]]]]
close $channel

save_stage cts
