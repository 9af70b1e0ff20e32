# Kit update record

lassign $argv start_def final_def banned_file folder report title
if {$report eq ""} {
  puts stderr "usage: record.tcl START_DEF FINAL_DEF BANNED_CELLS FOLDER REPORT \[TITLE\]"
  exit 2
}
if {$title eq ""} {
  set title "kit update"
}

# Read the components of a DEF: name to master, place and orientation
proc read_components {file} {
  set channel [open $file]
  set components [dict create]
  set inside 0
  set declared -1
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
      set inside 1
      continue
    }
    if {!$inside} continue
    if {[string match "END COMPONENTS*" $line]} break
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} \
        $line -> name master status x y orient]} {
      error "$file: component line not read: $line"
    }
    dict set components $name [list $master $x $y $orient]
  }
  close $channel
  if {[dict size $components] != $declared} {
    error "$file declares $declared components and holds [dict size $components]"
  }
  return $components
}

# Read the figures of one timing report
proc read_figures {file} {
  if {![file exists $file]} {
    error "timing report $file is missing"
  }
  set channel [open $file]
  set figures [dict create]
  while {[gets $channel line] >= 0} {
    if {$line eq ""} break
    dict set figures [lindex $line 0] [lindex $line 1]
  }
  close $channel
  foreach key {banned_instances banned_untimed setup_worst_ps setup_tns_ps setup_failing hold_worst_ps hold_tns_ps
      hold_failing slew_violations capacitance_violations fanout_violations untimed_endpoints clock_slew_ps
      port_spread_ps} {
    if {![dict exists $figures $key]} {
      error "$file has no $key"
    }
  }
  return $figures
}

proc is_fill {name} {
  string match FILL_* $name
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

# Read the banned cells, each the first word of its line
set banned [dict create]
set channel [open $banned_file]
foreach line [split [read $channel] \n] {
  set words [regsub {#.*} $line {}]
  if {[llength $words]} {
    dict set banned [lindex $words 0] 1
  }
}
close $channel

# Compare the start and final components by name, master and place
set start [read_components $start_def]
set final [read_components $final_def]
puts "record: [dict size $start] start and [dict size $final] final components"
set kinds {swapped replaced replacement resized buffer_added cell_added buffer_removed cell_removed moved unchanged}
foreach kind $kinds {
  set count($kind) 0
}
set fill(start) 0
set fill(final) 0
set banned_left 0
set channel [open $folder/record/changes.txt w]
dict for {name placed} $start {
  if {[is_fill $name]} {
    incr fill(start)
    continue
  }
  lassign $placed master x y orient
  if {![dict exists $final $name]} {
    if {[dict exists $banned $master]} {
      set kind replaced
    } elseif {[is_buffer $master]} {
      set kind buffer_removed
    } else {
      set kind cell_removed
    }
    incr count($kind)
    puts $channel [list $kind $name $master]
    continue
  }
  lassign [dict get $final $name] new_master new_x new_y new_orient
  if {$new_master ne $master} {
    set kind [expr {[dict exists $banned $master] ? "swapped" : "resized"}]
    puts $channel [list $kind $name $master $new_master]
  } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    set kind moved
    puts $channel [list $kind $name $master "$x $y $orient" "$new_x $new_y $new_orient"]
  } else {
    set kind unchanged
  }
  incr count($kind)
}
dict for {name placed} $final {
  set master [lindex $placed 0]
  if {[dict exists $banned $master]} {
    incr banned_left
    puts $channel [list banned $name $master]
  }
  if {[is_fill $name]} {
    incr fill(final)
    continue
  }
  if {[dict exists $start $name]} continue
  if {[regexp {_kit_(ao|nor)$} $name]} {
    set kind replacement
  } elseif {[is_buffer $master]} {
    set kind buffer_added
  } else {
    set kind cell_added
  }
  incr count($kind)
  puts $channel [list $kind $name $master]
}
close $channel

# Count the nets routed again and the router's markers
set channel [open $folder/final/reports/rerouted_nets.txt]
set rerouted [llength [split [string trim [read $channel]] \n]]
close $channel
set channel [open $folder/final/reports/drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel

# Write the report
set channel [open $report w]
puts $channel "Feldspar-DPD $title: [file normalize $start_def] to [file normalize $final_def]"
puts $channel ""
puts $channel "Worst slack and TNS in ps on extracted wires with the raised rules, failing ends in brackets"
puts $channel [format "%-6s %-6s %18s %18s %18s %18s" corner mode "setup before" "setup after" "hold before" "hold after"]
set limits [dict create]
set trees {}
foreach corner {SS TT FF} {
  foreach mode {func shift} {
    set before [read_figures $folder/before/${corner}_$mode.rpt]
    set after [read_figures $folder/after/${corner}_$mode.rpt]
    set cells {}
    foreach check {setup hold} {
      foreach figures [list $before $after] {
        lappend cells [format "%6.1f %6.1f (%d)" [dict get $figures ${check}_worst_ps] \
          [dict get $figures ${check}_tns_ps] [dict get $figures ${check}_failing]]
      }
    }
    puts $channel [format "%-6s %-6s %18s %18s %18s %18s" $corner $mode {*}$cells]
    foreach key {banned_instances banned_untimed slew_violations capacitance_violations fanout_violations untimed_endpoints} {
      dict lappend limits $key [dict get $before $key] [dict get $after $key]
    }
    if {$mode eq "func"} {
      lappend trees [format "%-6s %8.1f %8.1f %10.1f %10.1f" $corner \
        [dict get $before clock_slew_ps] [dict get $after clock_slew_ps] \
        [dict get $before port_spread_ps] [dict get $after port_spread_ps]]
    }
  }
}
puts $channel ""
puts $channel "Counts of the timing runs, before and after, the most over corners and modes"
dict for {key values} $limits {
  set before [tcl::mathfunc::max {*}[lmap {first second} $values {set first}]]
  set after [tcl::mathfunc::max {*}[lmap {first second} $values {set second}]]
  puts $channel [format "%-24s %6d %6d" $key $before $after]
}
puts $channel ""
puts $channel "Clock trees in functional mode: slowest clock pin edge and farthest port register from the mean, in ps"
puts $channel [format "%-6s %8s %8s %10s %10s" corner "slew" "after" "spread" "after"]
puts $channel [join $trees \n]
puts $channel ""
puts $channel "Changed instances by kind, fill left out"
foreach {kind label} {
  swapped "banned sequential cells swapped"
  replaced "banned AOI and OAI cells replaced"
  replacement "cells that replace them"
  resized resized
  buffer_added "buffers added"
  cell_added "other cells added"
  buffer_removed "buffers removed"
  cell_removed "other cells removed"
  moved moved
  unchanged unchanged
} {
  puts $channel [format "%-36s %6d" $label $count($kind)]
}
puts $channel [format "%-36s %6d" "banned instances in the final DEF" $banned_left]
puts $channel [format "%-36s %6d" "nets routed again" $rerouted]
puts $channel [format "%-36s %6d" "router markers" $markers]
puts $channel [format "%-36s %6d %6d" "fill cells, start and final" $fill(start) $fill(final)]
puts $channel "\nEach changed instance is listed in $folder/record/changes.txt."
close $channel
puts "record: $banned_left banned instances left, $rerouted nets routed again, $markers router markers"
puts "record: wrote $report"
