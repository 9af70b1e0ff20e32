# Hand-off views

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
file mkdir $views
read_platform $corner
read_db $build/final/$design.odb

# Copy a mode's constraints into one file without set_driving_cell
# The timing model would count the driving cell into every arc, and at the
# top the ports are driven by real cells.
proc flatten_constraints {file channel} {
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      flatten_constraints $inner $channel
    } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $channel $line
    }
  }
  close $source
}
set constraints $views/${mode}_undriven.sdc
set channel [open $constraints w]
flatten_constraints constraints/$mode.sdc $channel
close $channel

# Time the layout at this corner alone
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_for_timing
report_checks -path_delay max -format slack_only -digits 1
report_checks -path_delay min -format slack_only -digits 1

# Write the timing model, the parasitics and the constraints
if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
  write_spef $views/${design}_$corner.spef
}
if {$corner eq "SS"} {
  write_sdc $views/${design}_$mode.sdc
}

# Write the abstract, the netlist and the pin order once
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Write the netlist without taps, fill and decaps
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  # List the pins edge by edge, each from its lower or left end
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set gaps [dict create \
      west [expr {$x - [$die xMin] / double($dbu)}] \
      east [expr {[$die xMax] / double($dbu) - $x}] \
      south [expr {$y - [$die yMin] / double($dbu)}] \
      north [expr {[$die yMax] / double($dbu) - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $along [$bterm getName] $layer]
  }
  set channel [open $views/${design}_pins.txt w]
  puts $channel [format "%-6s %5s  %-22s %-5s %9s" edge order pin layer "at um"]
  foreach edge {west east south north} {
    set order 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
      lassign $pin edge along name layer
      puts $channel [format "%-6s %5d  %-22s %-5s %9.3f" $edge [incr order] $name $layer $along]
    }
  }
  close $channel
  puts "wrote the views of $design to $views"
}
