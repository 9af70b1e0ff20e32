# Layout stage setup

source flow/settings.tcl
set_thread_count $thread_count
set build build
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set srams {fakeram_256x64 fakeram7_128x64 fakeram7_64x28}

# Read the kit at the slow corner
proc read_platform {} {
  global platform srams
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  }
  foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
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

  # Flops and clock gates stay LVT, as in synthesis
  set_dont_use [get_lib_cells {
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123/*
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123/*
    DFFHQx4_ASAP7_75t_L DHL* DLL* DFFASR*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  }]
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier stage with its constraints
proc open_stage {stage} {
  global build design
  read_platform
  read_db $build/$stage/$design.odb
  read_sdc constraints/flow.sdc
  set_layout_rules
}

# Save the database and its DEF
proc save_stage {stage} {
  global build design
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
