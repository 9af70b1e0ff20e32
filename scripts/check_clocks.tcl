# Clock tree check

source flow/common.tcl
set corner $::env(CHECK_CORNER)
set spef $build/views/${design}_$corner.spef
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
set report $build/checks/clocks/$corner.rpt
if {[info exists ::env(CHECK_REPORT)]} {
  set report $::env(CHECK_REPORT)
}
set modes {func shift}
set clocks {clk fb_clk}

# Port registers stay within 30 ps of the mean arrival at every corner,
# and the clock slew is held to 60 ps at the typical corner
set port_spread_limit 30.0
set typical_slew_limit 60.0

set passes 0
set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc pass {text} {
  global passes
  incr passes
  puts "ok:   $text"
}
proc end_check {} {
  global passes failures
  puts "$passes passed, $failures failed"
  exit [expr {$failures > 0}]
}

# Check the inputs
puts "check_clocks: $corner, $build/final/$design.odb with $spef"
foreach file [list $build/final/$design.odb $spef] {
  if {![file readable $file]} {
    fail "$file is missing"
    end_check
  }
}

# Read the layout, its parasitics and one scene for each mode
read_platform $corner
read_db $build/final/$design.odb
read_spef -name $corner $spef
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty [corner_libraries $corner] -spef $corner
  read_sdc -mode $mode $mode_constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}

# List the lines of a constraint file and of the project files it sources
proc constraint_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
      lappend lines {*}[constraint_lines $inner]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# Find a slew limit on clock paths in either mode's constraints
puts "-- constraints"
set clock_path_limit {}
foreach mode $modes {
  foreach line [constraint_lines $mode_constraints/$mode.sdc] {
    if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words] || [string first -clock_path $words] < 0} continue
    if {[regexp {(?:^|\s)([0-9]+(?:\.[0-9]+)?)(?:\s|$)} $words -> value]} {
      lappend clock_path_limit $value
    } else {
      fail "cannot read the limit of '[string trim $line]' in the $mode constraints"
    }
  }
}
if {[llength $clock_path_limit]} {
  set clock_path_limit [tcl::mathfunc::min {*}$clock_path_limit]
  pass "the constraints limit the clock path slew to $clock_path_limit ps, held at every corner"
} else {
  pass "the constraints set no clock path slew limit, so only TT is held to $typical_slew_limit ps"
}
set slew_limit {}
if {$corner eq "TT"} {
  set slew_limit $typical_slew_limit
}
if {$clock_path_limit ne ""} {
  set slew_limit [expr {$slew_limit eq "" ? $clock_path_limit : min($slew_limit, $clock_path_limit)}]
}

# Find every pin of a clock's tree, from its port through buffers,
# inverters and clock gates to the register and SRAM clock pins
proc tree_pins {clock} {
  set found {}
  set drivers [get_property $clock sources]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    lappend found $driver
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
      lappend found $load
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction==output"] {
        if {[llength [get_property $output clocks]]} {
          lappend drivers $output
        }
      }
    }
  }
  return $found
}

# Give the latency of a rising clock edge at a pin, midway between early
# and late, or nothing where the scene has none
proc rise_latency {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Give the largest slew at a pin, or nothing where the scene has none
proc largest_slew {pin scene} {
  with_output_to_variable text {report_slews -scenes $scene -digits 2 $pin}
  set values {}
  foreach {pair least most} [regexp -all -inline {([0-9]+\.[0-9]+):([0-9]+\.[0-9]+)} $text] {
    lappend values $least $most
  }
  if {![llength $values]} {
    return {}
  }
  return [tcl::mathfunc::max {*}$values]
}

set_mode func
set port_registers [port_registers]
set rows {}
set worst {}
foreach mode $modes {
  set_mode $mode
  foreach name $clocks {
    puts "-- $name $mode $corner"
    set clock [get_clocks -quiet $name]
    if {[llength $clock] != 1} {
      fail "$name is not a clock in $mode"
      continue
    }

    # Split the clock pins into flops and SRAMs
    set flops {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        lappend srams $pin
      } else {
        lappend flops $pin
      }
    }
    set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]
    if {$falling} {
      puts "      $falling registers on the falling edge are left out of the latency"
    }
    if {![llength $flops]} {
      fail "$name reaches no flop in $mode"
      continue
    }

    # Read the latency at every flop and SRAM clock pin
    set latencies {}
    set unread 0
    foreach pin [concat $flops $srams] {
      set latency [rise_latency $pin $name $mode]
      if {$latency eq ""} {
        incr unread
        if {$unread <= 5} {
          puts "      no rising $name edge at [get_full_name $pin]"
        }
        continue
      }
      dict set latencies $pin $latency
    }
    if {$unread} {
      fail "$unread clock pins of $name have no latency in $mode"
      continue
    }
    set values [lmap pin $flops {dict get $latencies $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set sram_values [lmap pin $srams {dict get $latencies $pin}]
    set sram_range -
    if {[llength $sram_values]} {
      set sram_range [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values]]
    }
    puts [format "      %d flops, latency %.1f to %.1f ps, mean %.1f, skew %.1f, SRAMs %s" \
      [llength $flops] $low $high $mean [expr {$high - $low}] $sram_range]

    # Hold the port registers near the mean
    set spread 0.0
    set farthest -
    set counted 0
    foreach pin $flops {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {$cell ni $port_registers} continue
      incr counted
      set distance [expr {abs([dict get $latencies $pin] - $mean)}]
      if {$distance >= $spread} {
        set spread $distance
        set farthest $cell
      }
    }
    set result pass
    if {!$counted} {
      fail "$name has no port register in $mode"
      set result FAIL
    } elseif {$spread > $port_spread_limit} {
      fail [format "%s %s %s: port register %s is %.1f ps from the mean, over %.0f" \
        $name $mode $corner $farthest $spread $port_spread_limit]
      set result FAIL
    } else {
      pass [format "%s %s %s: %d port registers within %.1f ps of the mean (%s), limit %.0f" \
        $name $mode $corner $counted $spread $farthest $port_spread_limit]
    }

    # Read the slew at every pin of the tree
    set tree [tree_pins $clock]
    set slowest 0.0
    set slowest_pin -
    set over 0
    set unread 0
    foreach pin $tree {
      set slew [largest_slew $pin $mode]
      if {$slew eq ""} {
        incr unread
        if {$unread <= 5} {
          puts "      no slew at [get_full_name $pin]"
        }
        continue
      }
      if {$slew >= $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
      }
      if {$slew_limit ne "" && $slew > $slew_limit} {
        incr over
        if {$over <= 10} {
          puts [format "      %.1f ps at %s" $slew [get_full_name $pin]]
        }
      }
    }
    set limit_text [expr {$slew_limit eq "" ? "no limit at $corner" : "limit $slew_limit"}]
    if {$unread} {
      fail "$name $mode $corner: $unread of [llength $tree] tree pins have no slew"
      set result FAIL
    } elseif {$over} {
      fail [format "%s %s %s: %d of %d tree pins over %s ps, worst %.1f ps at %s" \
        $name $mode $corner $over [llength $tree] $slew_limit $slowest $slowest_pin]
      set result FAIL
    } elseif {$slew_limit ne ""} {
      pass [format "%s %s %s: slew at most %.1f ps over %d tree pins (%s), %s" \
        $name $mode $corner $slowest [llength $tree] $slowest_pin $limit_text]
    } else {
      puts [format "      slew at most %.1f ps over %d tree pins (%s), %s" \
        $slowest [llength $tree] $slowest_pin $limit_text]
    }

    lappend rows [format "%-7s %-6s %-6s %6d %7.1f %7.1f %7.1f %7.1f %11s %5d %7.1f %6d %7.1f %6s  %s" \
      $name $mode $corner [llength $flops] $low $mean $high [expr {$high - $low}] $sram_range \
      $counted $spread [llength $tree] $slowest [expr {$slew_limit eq "" ? "-" : $slew_limit}] $result]
    lappend worst [format "%-7s %-6s %-6s port register %s, slowest tree pin %s" \
      $name $mode $corner $farthest $slowest_pin]
  }
}

# Hold at FF in every mode against the aim that the settings or
# CHECK_HOLD_AIM give
if {[info exists ::env(CHECK_HOLD_AIM)]} {
  set hold_aim $::env(CHECK_HOLD_AIM)
}
if {[info exists hold_aim] && $corner eq "FF"} {
  foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {
      report_checks -path_delay min -scenes $mode -group_path_count 1 -format end -digits 2
    }
    set slacks [lmap {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {set slack}]
    if {![llength $slacks]} {
      fail "hold $mode $corner: no slack in the timing report"
      continue
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    if {$worst >= $hold_aim} {
      pass [format "hold %s %s: worst %.2f ps, aim %.1f ps" $mode $corner $worst $hold_aim]
    } else {
      fail [format "hold %s %s: worst %.2f ps, under the aim of %.1f ps" $mode $corner $worst $hold_aim]
    }
  }
}

# Write the table
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [format "%-7s %-6s %-6s %6s %7s %7s %7s %7s %11s %5s %7s %6s %7s %6s  %s" \
  clock mode corner flops "min" "mean" "max" "skew" "SRAM" ports "spread" pins "slew" "limit" result]
foreach row $rows {
  puts $channel $row
}
puts $channel ""
foreach line $worst {
  puts $channel $line
}
close $channel
puts "wrote $report"
end_check
