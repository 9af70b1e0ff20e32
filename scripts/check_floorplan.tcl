# Floorplan and scan check

# Targets from the Feldspar-DPD specification, sections Floorplan, Scan and
# clock gating, and Power and layers
set utilization_tolerance 0.01
set target_aspect 1.3
set least_halo 2.0
set least_channel 9.9
set chain_count 16
set chain_limit 700
set feedback_chain 15
set top_signal_layer 7
set pin_edges {
  s_axis_* west
  m_axis_* east
  fb_* south
  clk north
  rst_n north
  scan_* north
  test_mode north
}
set macro_orients {
  cap_z0 MY
  cap_y0 R0
  cap_z1 MY
  cap_y1 R0
  sums R0
  coef MY
}
set first_stages {*.sync_meta* *.rst_meta*}

# Most pins on one net of the scan_en tree
set scan_enable_fanout 64

# Buffers and inverters of the kit, by name, since no Liberty is read here
set repeater {^(BUF|INV|HB|CKINV)}

# Check the final layout by the same rules when asked, with the targets
# that only it can show
set stage placed
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"} {
  set stage final
}
set build build
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set floorplan_def $build/floorplan/feldspar_dpd.def
set placed_def $build/place/feldspar_dpd.def
if {$stage eq "final"} {
  set placed_def $build/final/feldspar_dpd.def
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
  set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
}
if {[info exists ::env(CHECK_PLACED_DEF)]} {
  set placed_def $::env(CHECK_PLACED_DEF)
}

set failures 0
set passes 0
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

# Keep a row of the targets table, which fails where the count of failures
# has grown since its section began
set targets {}
proc target {name wanted measured since} {
  global targets failures
  set result [expr {[string match report* $wanted] ? "reported" : "pass"}]
  lappend targets [list $name $wanted $measured [expr {$failures > $since ? "FAIL" : $result}]]
}

# Read the layout
source flow/settings.tcl

# The derivatives start at 62% and 63%, and the fast grade and the status
# queue repair like the base, by the same definition
set variant_utilization {released 0.56 compact 0.62 spare 0.63 fast 0.63 queue 0.63}
if {![dict exists $variant_utilization $variant]} {
  puts "check_floorplan: FAIL, no starting utilization is set for the variant $variant"
  puts "0 passed, 1 failed"
  exit 1
}
set target_utilization [dict get $variant_utilization $variant]
foreach file [list $floorplan_def $placed_def] {
  if {![file readable $file]} {
    puts "check_floorplan: FAIL, $file is missing"
    puts "0 passed, 1 failed"
    exit 1
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$sram.lef
}
read_def $placed_def
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
puts "check_floorplan: $placed_def ($stage)"

# Check the flow's settings
puts "-- settings"
if {$core_utilization == $target_utilization} {
  pass "core_utilization is $core_utilization"
} else {
  fail "core_utilization is $core_utilization, not $target_utilization"
}
set settings_aspect [expr {$core_width / $core_height}]
if {abs($settings_aspect - $target_aspect) <= 0.01 && $core_aspect == $target_aspect} {
  pass [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $settings_aspect]
} else {
  fail [format "core %.3f x %.3f um is %.3f:1, not %.1f:1" $core_width $core_height $settings_aspect $target_aspect]
}
if {$macro_halo >= $least_halo} {
  pass "macro_halo is $macro_halo um"
} else {
  fail "macro_halo is $macro_halo um, under $least_halo"
}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  if {[regexp {^M([0-9])-M([0-9])$} $range -> low high] && $low >= 1 && $high <= $top_signal_layer} {
    pass "$name $range"
  } else {
    fail "$name $range leaves M1 to M$top_signal_layer"
  }
}
if {$scan_chains == $chain_count && $scan_chain_limit <= $chain_limit && $scan_feedback_chain == $feedback_chain} {
  pass "scan settings: $scan_chains chains, at most $scan_chain_limit flops, chain $scan_feedback_chain on fb_clk"
} else {
  fail "scan settings: $scan_chains chains, limit $scan_chain_limit, feedback chain $scan_feedback_chain"
}

# Check the outline
puts "-- outline"
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
if {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001} {
  pass [format "core %.3f x %.3f um as set" $width $height]
} else {
  fail [format "core %.3f x %.3f um, settings give %.3f x %.3f" $width $height $core_width $core_height]
}

# Hold the die, the footprint that integration places, to 1.3:1 on the
# site grid: whole sites wide, and the site count nearest to 1.3 times the
# height
set outline_failures $failures
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set die_width_dbu [expr {[$die xMax] - [$die xMin]}]
set die_height_dbu [expr {[$die yMax] - [$die yMin]}]
set die_ratio [expr {double($die_width_dbu) / $die_height_dbu}]
set wanted_sites [expr {round($die_height_dbu * $target_aspect / $site_dbu)}]
if {$die_width_dbu % $site_dbu} {
  fail [format "die %.3f x %.3f um is not a whole number of %.3f um sites wide" \
    [um $die_width_dbu] [um $die_height_dbu] $site_width]
} elseif {$die_width_dbu / $site_dbu != $wanted_sites} {
  fail [format "die %.3f x %.3f um is %.4f:1, %d sites wide where %d give %.1f:1" \
    [um $die_width_dbu] [um $die_height_dbu] $die_ratio [expr {$die_width_dbu / $site_dbu}] $wanted_sites $target_aspect]
} else {
  pass [format "die %.3f x %.3f um, %.4f:1, %d sites wide, the count nearest to %.1f:1" \
    [um $die_width_dbu] [um $die_height_dbu] $die_ratio $wanted_sites $target_aspect]
}
target "outline, die" [format "%.1f:1" $target_aspect] [format "%.4f:1, %.3f x %.3f um" $die_ratio \
  [um $die_width_dbu] [um $die_height_dbu]] $outline_failures

# Report the core, whole sites wide and whole rows high inside the die
set core_failures $failures
set width_dbu [expr {[$core xMax] - [$core xMin]}]
set height_dbu [expr {[$core yMax] - [$core yMin]}]
set ratio [expr {$width / $height}]
if {$width_dbu % $site_dbu || $height_dbu % $row_dbu} {
  fail [format "core %.3f x %.3f um is off the grid of %.3f um sites and %.3f um rows" $width $height $site_width $row_height]
} else {
  pass [format "core %.4f:1, %d sites by %d rows" $ratio [expr {$width_dbu / $site_dbu}] [expr {$height_dbu / $row_dbu}]]
}
target "outline, core" "report" [format "%.4f:1, %.3f x %.3f um" $ratio $width $height] $core_failures

# Check the starting utilization on the floorplan's DEF, which holds the
# scan netlist, taps and macros before any cell is added
puts "-- utilization"
set channel [open $floorplan_def]
set text [read $channel]
close $channel
if {![regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> floorplan_dbu]} {
  fail "$floorplan_def has no UNITS line"
  set floorplan_dbu $dbu
}
if {![regexp {\nCOMPONENTS [0-9]+ ;(.*)\nEND COMPONENTS} $text -> text]} {
  fail "$floorplan_def has no COMPONENTS section"
}
set cell_area 0.0
set macro_area 0.0
set counted 0
foreach {match master} [regexp -all -inline -line {^\s+- \S+ (\S+) } $text] {
  set found [$db findMaster $master]
  if {$found eq "NULL"} {
    fail "$floorplan_def names an unknown master $master"
    continue
  }
  if {[$found getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} continue
  set area [expr {[um [$found getWidth]] * [um [$found getHeight]]}]
  if {[$found isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  incr counted
}
set start [expr {($cell_area + $macro_area) / ($width * $height)}]
set utilization_failures $failures
if {$counted > 0 && abs($start - $target_utilization) <= $utilization_tolerance} {
  pass [format "start %.1f%% (%.1f um2 of cells, %.1f um2 of macros, %d instances)" [expr {100 * $start}] $cell_area $macro_area $counted]
} else {
  fail [format "start %.1f%% from %d instances, target %.0f%% within %.0f points" [expr {100 * $start}] $counted \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}
target "starting utilization" [format "%.0f%%" [expr {100 * $target_utilization}]] \
  [format "%.1f%%" [expr {100 * $start}]] $utilization_failures

# Report the utilization of the layout, with fill and decaps apart
set placed_area 0.0
set spacer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
set placed_share [expr {100 * $placed_area / ($width * $height)}]
puts [format "      %s: %.1f%% with taps, buffers and repairs, %.1f%% with fill and decaps" $stage $placed_share \
  [expr {100 * ($placed_area + $spacer_area) / ($width * $height)}]]
if {$stage eq "final"} {
  target "final utilization" report [format "%.1f%%" $placed_share] $failures
}

# Check the macros
puts "-- macros"
set macro_failures $failures
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [expr {[llength $macro_orients] / 2}]} {
  fail "[llength $macros] macros, expected [expr {[llength $macro_orients] / 2}]"
}
set by_word {}
foreach {word orient} $macro_orients {
  set found {}
  foreach inst $macros {
    if {[string match *${word}* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros named *${word}*"
    continue
  }
  set inst [lindex $found 0]
  dict set by_word $word $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is placed [$inst getOrient], neither R0 nor MY"
  } elseif {[$inst getOrient] ne $orient} {
    fail "$name is placed [$inst getOrient], the floorplan wants $orient"
  } else {
    pass "$name [$inst getOrient]"
  }
  if {[$box yMin] != [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name is not flush with the core's south edge inside the core"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } elseif {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < round($least_halo * $dbu)} {
    fail "$name has a halo under $least_halo um"
  }
}

# Halos of the macros may touch but not overlap
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap [expr {round(2 * $least_halo * $dbu)}]
    if {[$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap && [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
      fail "[$first getName] and [$second getName] stand within their halos"
    }
  }
}

# Compare each macro with its place in the floorplan's DEF
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set unchanged 0
foreach {line name master x y orient} [regexp -all -inline -line \
    {^\s+- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $text] {
  set found [$db findMaster $master]
  if {$found eq "NULL" || ![$found isBlock]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "      $name of the floorplan is missing"
    continue
  }
  set box [$inst getBBox]
  set was_x [expr {round(double($x) / $floorplan_dbu * $dbu)}]
  set was_y [expr {round(double($y) / $floorplan_dbu * $dbu)}]
  set was_orient [dict get $def_orients $orient]
  if {[$box xMin] != $was_x || [$box yMin] != $was_y || [$inst getOrient] ne $was_orient} {
    puts [format "      %s moved from (%.3f %.3f) %s at the floorplan to (%.3f %.3f) %s" $name \
      [um $was_x] [um $was_y] $was_orient [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  } else {
    incr unchanged
  }
}
if {$unchanged == [llength $macros] && $unchanged > 0} {
  pass "$unchanged macros stand as placed at the floorplan"
} else {
  fail "$unchanged of [llength $macros] macros stand as placed at the floorplan"
}
target "macros" "R0 or MY, as at the floorplan" "[llength $macros] macros, $unchanged unchanged" $macro_failures

# Channels of the capture row and the soft blockages over their mouths
foreach {west east} {cap_z0 cap_y0 cap_z1 cap_y1} {
  if {![dict exists $by_word $west] || ![dict exists $by_word $east]} continue
  set west_box [[dict get $by_word $west] getBBox]
  set east_box [[dict get $by_word $east] getBBox]
  set channel_width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {$channel_width < $least_channel} {
    fail [format "channel %s to %s is %.2f um" $west $east $channel_width]
    continue
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= [$west_box xMax] && [$box xMax] <= [$east_box xMin] && [$box yMax] >= [$west_box yMax] - $dbu} {
      set covered 1
    }
  }
  if {$covered} {
    pass [format "channel %s to %s, %.2f um, soft blockage at its mouth" $west $east $channel_width]
  } else {
    fail "channel $west to $east has no soft blockage at its mouth"
  }
}

# No standard cell in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    if {[$box xMin] < [$area xMax] + [$halo xMax] && [$box xMax] > [$area xMin] - [$halo xMin] &&
        [$box yMin] < [$area yMax] + [$halo yMax] && [$box yMax] > [$area yMin] - [$halo yMin]} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] stands in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand in macro keep-outs"
} else {
  pass "no cell in a macro keep-out"
}

# Check pin sides and pin layers
puts "-- pins"
set pin_failures $failures
set wrong 0
set placed_pins 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          incr wrong
          fail "supply pin $name is on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  incr signal_ports
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq ""} {
    fail "port $name has no edge assigned"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr placed_pins
      set layer [[$box getTechLayer] getName]
      set actual ""
      if {[$box xMin] <= [$die xMin]} {
        set actual west
      } elseif {[$box xMax] >= [$die xMax]} {
        set actual east
      } elseif {[$box yMin] <= [$die yMin]} {
        set actual south
      } elseif {[$box yMax] >= [$die yMax]} {
        set actual north
      }
      if {$actual ne $edge} {
        incr wrong
        fail "port $name is on the [expr {$actual eq "" ? "inside" : $actual}] edge, the floorplan wants $edge"
      }
      if {![regexp {^M([0-9])$} $layer -> level] || $level > $top_signal_layer} {
        incr wrong
        fail "port $name is on $layer"
      }
    }
  }
}
if {$placed_pins == 0} {
  fail "no port has a pin"
} elseif {$wrong == 0} {
  pass "$signal_ports signal ports on their edges, on M1 to M$top_signal_layer, supplies on M9"
}

target "pin edges" "s_axis west, m_axis east, fb south, others north" "$signal_ports ports" $pin_failures

# Check the signal wiring layers, where there is wiring
puts "-- layers"
set layer_failures $failures
set high 0
set wired 0
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set top 0
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    set top [expr {max($top, [[odb::dbWirePath_layer_get $path] getRoutingLevel])}]
    while {[odb::dbWirePathItr_getNextShape $itr $piece]} {
      set top [expr {max($top, [[odb::dbWirePathShape_layer_get $piece] getRoutingLevel])}]
    }
  }
  if {$top > $top_signal_layer} {
    incr high
    if {$high <= 5} {
      puts "      [$net getName] is wired on M$top"
    }
  }
}
odb::delete_dbWirePathItr $itr
odb::delete_dbWirePath $path
odb::delete_dbWirePathShape $piece
if {$stage eq "final" && $wired == 0} {
  fail "$placed_def holds no routed signal wire"
} elseif {$high} {
  fail "$high signal nets are wired above M$top_signal_layer"
} else {
  pass "no signal wire above M$top_signal_layer, $wired nets wired"
}

# Check that only the supplies use the layers above
set upper {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set level [[$via getTopLayer] getRoutingLevel]
      } else {
        set level [[$box getTechLayer] getRoutingLevel]
      }
      if {$level > $top_signal_layer} {
        dict set upper [$net getName] [expr {[$net isSpecial] ? [$net getSigType] : "SIGNAL"}]
        break
      }
    }
  }
}
set strangers [dict keys [dict filter $upper script {name type} {expr {$type ni {POWER GROUND}}}]]
if {[llength $strangers]} {
  fail "[join $strangers {, }] use the layers above M$top_signal_layer, which carry only the supplies"
} elseif {$high} {
  fail "signal wires use the layers above M$top_signal_layer, which carry only the supplies"
} elseif {![dict size $upper]} {
  fail "no supply uses the layers above M$top_signal_layer"
} else {
  pass "only [join [dict keys $upper] {, }] use the layers above M$top_signal_layer"
}
target "layers" "signals M1 to M$top_signal_layer, supplies above" "$wired nets wired, $high above M$top_signal_layer" $layer_failures

# Trace the scan chains
puts "-- scan chains"

# Find the clock port behind a pin, through buffers, inverters and gates
proc clock_port {iterm} {
  global repeater
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp $repeater $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a scan net through buffers and inverters to the SI pins and
# scan outputs it reaches, with the inversions on the way
proc scan_successors {net} {
  global repeater
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp $repeater $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

set in_chain {}
set chain_problems 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    incr chain_problems
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  set ended ""
  while {1} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      set names [lmap item $next {expr {[lindex $item 0] eq "flop" ? [[lindex $item 1] getName] : [lindex $item 1]}}]
      fail "chain $chain forks or stops after $length flops, at [join $names {, }]"
      incr chain_problems
      break
    }
    lassign [lindex $next 0] kind object inverted
    set inversions [expr {$inversions + $inverted}]
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {[dict exists $in_chain $object]} {
      fail "chain $chain meets [$object getName] a second time"
      incr chain_problems
      break
    }
    dict set in_chain $object $chain
    incr length
    incr inversions
    dict incr clocks [clock_port [$object findITerm CLK]]
    set last $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$object getName], whose QN is open"
      incr chain_problems
      break
    }
  }
  if {$ended eq ""} continue
  set problems {}
  if {$ended ne "scan_out\[$chain\]"} {
    lappend problems "ends at $ended"
  }
  if {$length > $chain_limit} {
    lappend problems "holds $length flops, over $chain_limit"
  }
  set expected [expr {$chain == $feedback_chain ? "fb_clk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected]} {
    lappend problems "has flops on [join [dict keys $clocks] {, }], not only $expected"
  }
  foreach pattern $first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      lappend problems "ends on the synchronizer stage [$last getName]"
    }
  }
  if {$inversions % 2} {
    lappend problems "inverts scan_in on its way to scan_out"
  }
  if {[llength $problems]} {
    fail "chain $chain [join $problems {, }]"
    incr chain_problems
  } else {
    puts [format "      chain %2d: %3d flops on %s" $chain $length $expected]
  }
}
set scan_flops 0
set loose 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $in_chain $inst]} {
    incr loose
    if {$loose <= 5} {
      puts "      [$inst getName] is in no chain"
    }
  }
}
if {$loose} {
  fail "$loose of $scan_flops scan flops are in no chain"
} elseif {$scan_flops == 0} {
  fail "no scan flop found"
} elseif {$chain_problems == 0} {
  pass "$chain_count chains hold all $scan_flops scan flops"
}

# Check that scan_en reaches every SE pin, upright, through a buffer tree
set enable_net [[$block findBTerm scan_en] getNet]
set queue [list [list $enable_net 0]]
set reached 0
set inverted_pins 0
set largest 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp $repeater $master] && $pin eq "A"} {
      lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
    } elseif {$pin eq "SE"} {
      incr reached
      incr inverted_pins $inverted
    }
  }
  set largest [expr {max($largest, $fanout)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    incr enable_pins
  }
}
if {$reached != $enable_pins || $inverted_pins} {
  fail "scan_en reaches $reached of $enable_pins SE pins, $inverted_pins of them inverted"
} elseif {$largest > $scan_enable_fanout} {
  fail "scan_en drives $largest pins from one net, over $scan_enable_fanout"
} else {
  pass "scan_en reaches all $enable_pins SE pins through a tree, at most $largest pins a net"
}

# Count the cells of the final layout and their SLVT share. Taps, fill and
# decaps stand in rows the logic leaves empty, so they are counted apart.
if {$stage eq "final"} {
  puts "-- cells"
  set cells 0
  set slvt 0
  set apart [dict create taps 0 fill 0 decaps 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
      dict incr apart taps
    } elseif {[$master getType] eq "CORE_SPACER"} {
      dict incr apart [expr {[string match DECAP* $name] ? "decaps" : "fill"}]
    } else {
      incr cells
      incr slvt [string match *_ASAP7_75t_SL $name]
    }
  }
  set slvt_failures $failures
  if {$cells == 0} {
    fail "no standard cell found"
    set share 0.0
  } else {
    set share [expr {100.0 * $slvt / $cells}]
    if {$slvt > $slvt_share_limit * $cells} {
      fail [format "SLVT cells are %.1f%% of %d standard cells, over %.0f%%" $share $cells [expr {100 * $slvt_share_limit}]]
    } else {
      pass [format "SLVT cells are %.1f%% of %d standard cells (%d), at most %.0f%%" $share $cells $slvt \
        [expr {100 * $slvt_share_limit}]]
    }
  }
  puts [format "      left out: %d taps, %d fill cells, %d decaps, %d macros" [dict get $apart taps] \
    [dict get $apart fill] [dict get $apart decaps] [llength $macros]]
  target "SLVT share" [format "at most %.0f%%" [expr {100 * $slvt_share_limit}]] [format "%.1f%%" $share] $slvt_failures
  target "cells" "report, about 50,000" $cells $failures
}

# Write the targets table of the final layout
if {$stage eq "final"} {
  set report $build/checks/targets.rpt
  if {[info exists ::env(CHECK_TARGETS_REPORT)]} {
    set report $::env(CHECK_TARGETS_REPORT)
  }
  file mkdir [file dirname $report]
  set channel [open $report w]
  puts $channel [format "%-21s %-49s %-30s %s" target specification measured result]
  foreach row $targets {
    puts $channel [format "%-21s %-49s %-30s %s" {*}$row]
  }
  close $channel
  puts "wrote $report"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures problems)"
} else {
  puts "check_floorplan: PASS"
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
