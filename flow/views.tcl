# Hand-off views

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views
if {[info exists ::env(VIEW_DIR)]} {
  set views $::env(VIEW_DIR)
}
file mkdir $views
puts "views: $design at $corner in $mode, from $build/final with $platform, into $views"
read_platform $corner
read_db $build/final/$design.odb

# Fail on a cell that the kit's Liberty lacks
# The database keeps its own copy of every master, so a cell that the kit
# no longer has (one that the kit update bans) still reads, and the timer
# would leave its arcs out of every view without a word.
set physical_cells {^(FILLER|DECAP|TAPCELL)}
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
set untimed {}
dict for {master count} $masters {
  if {![regexp $physical_cells $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed "$master ($count)"
  }
}
if {[llength $untimed]} {
  error "views: [llength $untimed] masters in $build/final/$design.odb have no Liberty cell in $platform:\
    [join [lrange $untimed 0 9] {, }]"
}
puts "views: [dict size $masters] masters, all with a Liberty cell apart from taps, fill and decaps"

# Fail on a view that was not written or is empty
proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "views: $file is missing or empty"
  }
  puts "views: wrote $file, [file size $file] bytes"
}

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
flatten_constraints $mode_constraints/$mode.sdc $channel
close $channel
check_view $constraints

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
  check_view $views/${design}_$corner.lib
  write_spef $views/${design}_$corner.spef
  check_view $views/${design}_$corner.spef
}
if {$corner eq "SS"} {
  write_sdc $views/${design}_$mode.sdc
  check_view $views/${design}_$mode.sdc
}

# Write the abstract, the netlist and the pin order once
if {$corner eq "SS" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  check_view $views/$design.lef

  # Write the netlist without taps, fill and decaps
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $physical_cells [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
  check_view $views/$design.v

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
  check_view $views/${design}_pins.txt
  puts "wrote the views of $design to $views"
}
