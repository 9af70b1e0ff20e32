# Layout stage setup

source flow/settings.tcl
set_thread_count $thread_count
set build build
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set srams {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}

# List the Liberty files of one corner
# The SRAM views are typical only, so every corner reads the same ones.
proc corner_libraries {corner} {
  global platform srams
  set lib_dir $platform/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  }
  foreach sram $srams {
    lappend files $lib_dir/$sram.lib
  }
  return $files
}

# Read the kit, at the slow corner unless other corners are named
proc read_platform {{corners SS}} {
  global platform srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  if {[llength $corners] == 1} {
    foreach file [corner_libraries $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Set wire values, cell bars and layers
proc set_layout_rules {} {
  global platform signal_layers clock_layers m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance

  # The platform's clock wire is the average of all layers; the tree is
  # routed on M4 and above, so take M5.
  set_wire_rc -clock -layer M5

  # Flops and clock gates stay LVT, as in synthesis. The kit update's copy
  # has no SLVT sequential cell left, so a pattern may match nothing there.
  set barred {}
  foreach pattern {
    asap7sc7p5t_SEQ_RVT_*_nldm_220123/*
    asap7sc7p5t_SEQ_SLVT_*_nldm_220123/*
    DFFHQx4_ASAP7_75t_L DHL* DLL* DFFASR*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  } {
    lappend barred {*}[get_lib_cells -quiet $pattern]
  }
  set_dont_use $barred
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier stage with its constraints
proc open_stage {stage {corners SS}} {
  global build design flow_sdc
  read_platform $corners
  read_db $build/$stage/$design.odb
  read_sdc $flow_sdc
  set_layout_rules
}

# Read the extracted wires of the routed layout into the timer
proc extract_for_timing {} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# Fail on markers that the router's check left in its report
proc check_router_report {file} {
  if {![file exists $file]} {
    error "the router wrote no report to $file"
  }
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$count > 0} {
    error "the router left $count violations, see $file"
  }
  puts "router: no violations in $file"
}

# Fail on an instance of a banned cell, where FLOW_BANNED names the kit's
# list of banned cells, one a line with its reasons after the name
proc check_banned {} {
  if {![info exists ::env(FLOW_BANNED)]} {
    return
  }
  set channel [open $::env(FLOW_BANNED)]
  set banned [dict create]
  foreach line [split [read $channel] \n] {
    regsub {#.*} $line {} line
    if {[llength $line]} {
      dict set banned [lindex $line 0] 1
    }
  }
  close $channel
  if {![dict size $banned]} {
    error "$::env(FLOW_BANNED) names no banned cell"
  }
  set found 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr count
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      incr found
      if {$found <= 10} {
        puts "banned: [$inst getName] is [[$inst getMaster] getName]"
      }
    }
  }
  if {$found} {
    error "$found instances of banned cells"
  }
  puts "banned: none of [dict size $banned] banned cells among $count instances"
}

# Save the database and its DEF
# Fail unless every spare of the floorplan's list stands as listed, with its
# inputs on its island's tie and its outputs open, and the revision ties
# are all there
# Count the faults of one revision tie: the tie that the revision value
# selects for its bit drives the bit's loads, and the other drives nothing
proc check_revision_tie {inst} {
  global revision_value
  if {![regexp {g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit level]} {
    puts "spares: [$inst getName] names no revision bit"
    return 1
  }
  set selected [expr {(($revision_value >> $bit) & 1) == ($level eq "high")}]
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
    }
  }
  if {$selected && $loads < 1} {
    puts "spares: [$inst getName] drives nothing, but bit $bit is [expr {$level eq "high"}]"
    return 1
  }
  if {!$selected && $loads > 0} {
    puts "spares: [$inst getName] drives $loads pins, but bit $bit is [expr {$level ne "high"}]"
    return 1
  }
  return 0
}

proc check_spares {stage} {
  global build spare_island revision_ties revision_tie_count
  if {![info exists spare_island]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $build/floorplan/spares.tsv]
  set lines [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  if {![llength $lines]} {
    error "spares: $build/floorplan/spares.tsv lists no spare"
  }
  set faults 0
  set revision_lines [llength [lsearch -all -glob $lines "revision\t*"]]
  foreach line $lines {
    lassign [split $line \t] island domain name cell x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "spares: $name is gone"
      incr faults
      continue
    }
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $cell || $at_x != round($x * $dbu) || $at_y != round($y * $dbu)
        || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
      puts "spares: $name is [[$inst getMaster] getName] at $at_x $at_y [$inst getOrient], listed as $cell at $x $y $orient"
      incr faults
      continue
    }
    if {$island eq "revision"} {
      incr faults [check_revision_tie $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && $net_name ne "${island}_low"} {
        puts "spares: $name/$pin is on '$net_name', not on ${island}_low"
        incr faults
      }
      if {[$iterm isOutputSignal] && ![string match SDF* $cell] && $net_name ne "" && $net_name ne "${island}_low"} {
        puts "spares: $name/$pin drives $net_name"
        incr faults
      }
    }
  }
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr count
    }
  }
  set ties [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] $revision_ties]]
  if {$count != [llength $lines] - $revision_lines} {
    puts "spares: $count spare instances, [expr {[llength $lines] - $revision_lines}] listed"
    incr faults
  }
  if {$ties != $revision_tie_count || $revision_lines != $revision_tie_count} {
    puts "spares: $ties revision ties, $revision_lines listed, $revision_tie_count expected"
    incr faults
  }
  if {$faults} {
    error "spares: $faults faults at stage $stage"
  }
  puts "spares: $count spares and $ties revision ties in place at stage $stage, as listed"
}

proc save_stage {stage} {
  global build design
  check_banned
  check_spares $stage
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
  puts "saved $build/$stage/$design.odb"
}

# Find the one macro of a master whose name holds a word
proc find_macro {master_name word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match *${word}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name named *${word}*, found [llength $found]"
  }
  return [lindex $found 0]
}

# Fail on a supply pin that no supply net reaches
proc check_supplies {} {
  set open 0
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      incr checked
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$checked == 0} {
    error "no supply pin found to check"
  }
  if {$open > 0} {
    error "$open of $checked supply pins are not on a supply net"
  }
  puts "supplies: $checked supply pins, each on its supply net"
}

# Fail on a macro that is unplaced, turned, off the grid or overlapping
proc check_macros {} {
  global site_width row_height
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    set lx [$box xMin]
    set ly [$box yMin]
    set ux [$box xMax]
    set uy [$box yMax]
    if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {($lx - [$core xMin]) % $site != 0 || ($ly - [$core yMin]) % $row != 0} {
      error "macro $name is off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name olx oly oux ouy
      if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $lx $ly $ux $uy]
  }
  if {[llength $boxes] != 6} {
    error "expected 6 macros, found [llength $boxes]"
  }
  puts "macros: [llength $boxes] fixed, R0 or MY, inside the core, on the grid, apart"
}

# Fail on endpoints that no constraint times
proc check_constrained {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    puts [join [lrange [split $text \n] 0 20] \n]
    error "the constraints leave endpoints untimed, see $report"
  }
  puts "constraints: every endpoint is timed"
}

# Find the registers next to the data ports: the first behind each input and
# the last ahead of each output. Clocks, resets and the test controls are left
# out, since sign-off holds the last two constant.
proc port_registers {} {
  set quiet {clk fb_clk rst_n fb_rst_n scan_en test_mode}
  set inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $quiet} continue
    set port
  }]
  set pins [concat [get_fanout -from $inputs -endpoints_only] \
    [get_fanin -to [all_outputs] -startpoints_only]]
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {[get_property [get_property $cell liberty_cell] is_sequential]} {
      lappend registers [get_full_name $cell]
    }
  }
  return [lsort -unique $registers]
}

# Give the latency of a register clock pin at one corner, midway between
# early and late, or nothing where the clock reaches it inverted
proc clock_pin_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

# Report each tree at each corner: latency and spread over its registers,
# the slowest clock pin edge, and the port registers' distance from the mean
proc report_clock_tree {file corners} {
  set port_registers [port_registers]
  set channel [open $file w]
  puts $channel [format "%-7s %-6s %5s %8s %8s %8s %8s %9s %10s %s" \
    clock corner sinks "min ps" "mean ps" "max ps" "skew ps" "slew ps" "port ps" "farthest port register"]
  foreach clock {clk fb_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set cell [get_property $pin instance]
      if {[string match fakeram* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} continue
      lappend pins $pin
    }
    foreach corner $corners {
      set latencies {}
      set slew 0.0
      foreach pin $pins {
        set latency [clock_pin_latency $pin $clock $corner]
        if {$latency eq ""} continue
        dict set latencies [get_property $pin instance] $latency
        with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
          set slew [expr {max($slew, $value)}]
        }
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set farthest 0.0
      set farthest_name -
      dict for {cell latency} $latencies {
        set name [get_full_name $cell]
        if {$name ni $port_registers} continue
        if {abs($latency - $mean) > $farthest} {
          set farthest [expr {abs($latency - $mean)}]
          set farthest_name $name
        }
      }
      set min [tcl::mathfunc::min {*}$values]
      set max [tcl::mathfunc::max {*}$values]
      set line [format "%-7s %-6s %5d %8.1f %8.1f %8.1f %8.1f %9.1f %10.1f %s" $clock $corner \
        [llength $values] $min $mean $max [expr {$max - $min}] $slew $farthest $farthest_name]
      puts $channel $line
      puts $line
    }
  }
  close $channel
}

# Sum the slacks of the failing ends in a report of the end format
proc failing_ends {text} {
  set count 0
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {\s(-[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      incr count
      set total [expr {$total + $slack}]
    }
  }
  return [list $count $total]
}

# Give the worst slack of each path group on one side (max or min) at one corner
proc group_slacks {side corner} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 3}
  set slacks [dict create]
  foreach {line group slack} [regexp -all -inline -line -- {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $text] {
    dict set slacks $group $slack
  }
  if {![dict size $slacks]} {
    error "no $side slack found at $corner"
  }
  return $slacks
}

# Give the worst slack of one side at one corner over all groups
proc corner_slack {side corner} {
  return [tcl::mathfunc::min {*}[dict values [group_slacks $side $corner]]]
}

# Report setup and hold at each corner: worst slack, failing ends and TNS
proc report_corner_timing {file corners} {
  set channel [open $file w]
  puts $channel [format "%-6s %-5s %9s %7s %10s" corner check "worst ps" failing "TNS ps"]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set slack [format %.1f [corner_slack $side $corner]]
      with_output_to_variable ends {report_checks -path_delay $side -scenes $corner -format end \
        -group_path_count 100000 -slack_max 0 -digits 1}
      lassign [failing_ends $ends] count total
      set line [format "%-6s %-5s %9s %7d %10.1f" $corner $check $slack $count $total]
      puts $channel $line
      puts $line
    }
  }
  puts $channel "\nWorst setup slack by path group"
  foreach corner $corners {
    dict for {group slack} [group_slacks max $corner] {
      puts $channel [format "%-6s %-12s %9.1f" $corner $group $slack]
    }
  }
  close $channel
}
