# Metal-only ECO on the spare-cell base

source eco/common.tcl
set start $::env(METAL_START)
set reports $build/final/reports
file mkdir $reports
read_platform SS
read_db $start
read_sdc constraints/flow.sdc
set_layout_rules
set block [ord::get_db_block]

# Connections of the change, each an instance, its pin and the net it takes
# An OR2 of the packet's end and the new term takes the place of the packet's
# end at the REG_READ decode, whose other inputs hold the command's
# operation and address. Revision bits 0 and 1 swap ties.
set connections [list \
  [list spare_c16_2 A _008581_] \
  [list spare_c16_2 B _012069_] \
  [list spare_c16_2 Y u_stream_rx.reply_wait_idle] \
  [list spare_c16_4 A u_stream_rx.reply_wait_idle] \
  [list spare_c16_4 B _000432_] \
  [list spare_c16_4 Y u_stream_rx.reply_reread] \
  [list spare_c16_5 A _012076_] \
  [list spare_c16_5 B u_stream_rx.reply_reread] \
  [list spare_c16_5 Y u_stream_rx.read_request] \
  [list _059184_ A u_stream_rx.read_request] \
  [list {u_stream_rx.u_revision.g_bit[0].u_low} L _011472_] \
  [list {u_stream_rx.u_revision.g_bit[0].u_high} H _013030_] \
  [list {u_stream_rx.u_revision.g_bit[1].u_high} H _011889_] \
  [list {u_stream_rx.u_revision.g_bit[1].u_low} L _013031_] \
]
set used_spares {spare_c16_2 spare_c16_4 spare_c16_5}
set revision_value 0x02

# Give an instance of the block, or stop
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

# Give the name of the net on a pin, or "" when it has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Check that the start is the base that the change was worked on
# Each used spare has its inputs on the island's tie and its output open,
# the decode drives its net, and each revision tie is as revision 0x01 has it.
set faults 0
foreach name $used_spares {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isInputSignal] && $net_name ne "spare_c16_low"} {
      puts "metal: start: $name/[[$iterm getMTerm] getName] is on '$net_name', not on the island's tie"
      incr faults
    }
    if {[$iterm isOutputSignal] && $net_name ne ""} {
      puts "metal: start: $name drives $net_name"
      incr faults
    }
  }
}
foreach {inst pin net} {
  _059184_ A _012076_
  {u_stream_rx.u_revision.g_bit[0].u_high} H _011472_
  {u_stream_rx.u_revision.g_bit[0].u_low} L _013030_
  {u_stream_rx.u_revision.g_bit[1].u_high} H _013031_
  {u_stream_rx.u_revision.g_bit[1].u_low} L _011889_
} {
  if {[pin_net [find_inst $inst] $pin] ne $net} {
    puts "metal: start: $inst/$pin is on '[pin_net [find_inst $inst] $pin]', not on $net"
    incr faults
  }
}
if {[[find_inst _059184_] getMaster] ne [[ord::get_db] findMaster AND5x1_ASAP7_75t_SL]} {
  puts "metal: start: _059184_ is not the AND5 of the decode"
  incr faults
}
if {$faults} {
  error "metal: the start differs from the base in $faults places"
}
puts "metal: start $start is the base, [llength $used_spares] spares free"

# Record every cell of the start with its master, place, orientation and
# status, and the pins of every net
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}
# Route the changed nets on M2 to M4 alone, so that every layer above M4
# stays as the base has it
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -start_incremental

# Free the cells and nets of the change from their dont-touch, and cut the
# pins of the change from their nets
set held {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [find_inst $name]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held $old
    }
    $iterm disconnect
  }
}

# Connect each pin to its net, making the new nets
set new_nets {}
foreach connection $connections {
  lassign $connection name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    lappend new_nets $net_name
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
  [[find_inst $name] findITerm $pin] connect $net
  puts "metal: $name/$pin to $net_name"
}
puts "metal: [llength $connections] pins connected, [llength $new_nets] new nets: $new_nets"
foreach object $held {
  $object setDoNotTouch 1
}

# Save the edited netlist before routing
file mkdir $build/edit
write_db $build/edit/$design.odb
puts "saved $build/edit/$design.odb"

# Drop the wires of every net whose pins changed
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "metal: the pins of clock net $name changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed_nets $name
}
set channel [open $reports/rerouted_nets.txt w]
puts $channel [join [lsort $changed_nets] \n]
close $channel
puts "route: [llength $changed_nets] nets with changed pins: [lsort $changed_nets]"

# Route the changed nets globally, then in detail
set congestion $reports/congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[file exists $congestion] && [file size $congestion] > 0} {
  error "global routing of the changed nets left overflow, see $congestion"
}
puts "global route: no overflow"
file mkdir $build/global
write_db $build/global/$design.odb
puts "saved $build/global/$design.odb"
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Check what the router left
detailed_route -check_only -output_drc $reports/drc_check.rpt
check_router_report $reports/drc_check.rpt
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations, see $reports/antenna.rpt"
}
check_wiring
check_supplies
check_macros

# Check that no cell changed, and that each connection holds
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    puts "metal: FAIL: $name was added"
    incr faults
  } elseif {[dict get $start_cells $name] ne $now} {
    puts "metal: FAIL: $name is $now, the start had [dict get $start_cells $name]"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  puts "metal: FAIL: [llength [$block getInsts]] cells, the start had [dict size $start_cells]"
  incr faults
}
foreach connection $connections {
  lassign $connection name pin net_name
  if {[pin_net [find_inst $name] $pin] ne $net_name} {
    puts "metal: FAIL: $name/$pin is on '[pin_net [find_inst $name] $pin]', not on $net_name"
    incr faults
  }
}
foreach inst [$block getInsts] {
  if {[string match {*u_revision.g_bit*} [$inst getName]]} {
    incr faults [check_revision_tie $inst]
  }
}
if {$faults} {
  error "metal: $faults faults in the result"
}
puts "metal: [dict size $start_cells] cells as the start had them, [llength $connections] connections in place, revision $revision_value"

# Save the result, with the spares' own check left to the level's
check_banned
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
puts "saved $build/final/$design.odb"
