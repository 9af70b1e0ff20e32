# Cells by unit

source flow/common.tcl
read_platform
set source $::env(CELL_SOURCE)
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design $design
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Name the unit of a cell from its own name, where it has one
proc unit_of_name {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    if {$unit in {u_rst_core u_fb_rst_core u_fb_rst_fb u_rst_fb u_fb_live_sync}} {
      return resets
    }
    return $unit
  }
  if {[regexp {^(cap_[zy][01]|sums|coef)\.} $name]} {
    return memories
  }
  if {[regexp {^scan_out_stage_} $name]} {
    return scan
  }
  return ""
}

# Label the named cells
set unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    dict set unit $inst taps
    continue
  }
  set name [unit_of_name [$inst getName]]
  if {$name eq "" && [$master isSequential]} {
    set name top
  }
  if {$name ne ""} {
    dict set unit $inst $name
  }
}

# Give each unnamed cell the unit of the first labelled cell it feeds,
# walking back from the labelled cells in name order
set labelled [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $unit]]
foreach start $labelled {
  set label [dict get $unit $start]
  if {$label eq "taps"} continue
  set stack [list $start]
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source_inst [$driver getInst]
        if {[dict exists $unit $source_inst]} continue
        dict set unit $source_inst $label
        lappend stack $source_inst
      }
    }
  }
}

# Count cells, area, registers and SLVT cells by unit
set rows [dict create]
set total_cells 0
set total_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set label [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  set slvt [string match *_ASAP7_75t_SL $name]
  set register [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]}]
  foreach {key value} [list cells 1 area $area registers $register slvt $slvt] {
    dict set rows $label $key [expr {[dict exists $rows $label $key] ? [dict get $rows $label $key] + $value : $value}]
  }
  if {$label ne "taps" && ![$master isBlock]} {
    incr total_cells
    incr total_slvt $slvt
  }
}

# Write the table
set out [open $::env(CELL_REPORT) w]
puts $out [format "%-16s %8s %10s %9s %6s" unit cells "area um2" registers SLVT]
foreach label [lsort [dict keys $rows]] {
  set row [dict get $rows $label]
  puts $out [format "%-16s %8d %10.1f %9d %5.1f%%" $label [dict get $row cells] [dict get $row area] \
    [dict get $row registers] [expr {100.0 * [dict get $row slvt] / [dict get $row cells]}]]
}
puts $out [format "standard cells %d (taps and macros aside), SLVT %d, %.1f%%" $total_cells $total_slvt \
  [expr {100.0 * $total_slvt / $total_cells}]]
close $out
puts [string trim [read [set channel [open $::env(CELL_REPORT)]]]]
close $channel

# Hold the SLVT share to the specification's limit
if {$total_slvt > $slvt_share_limit * $total_cells} {
  error [format "SLVT cells are %.1f%% of the standard cells, over %.0f%%" \
    [expr {100.0 * $total_slvt / $total_cells}] [expr {100 * $slvt_share_limit}]]
}
