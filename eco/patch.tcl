# Functional patch of the routed netlist

source eco/common.tcl
read_platform SS
read_db $build/swap/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/patch
file mkdir $reports

# Find an instance, a pin's net and a master, failing on none
proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "the kit has no cell $name"
  }
  return $master
}

# Add a gate that drives a new net, and list it. The gate is named after
# its net with a suffix, since a netlist cannot give a cell and a net one
# name.
set added {}
proc gate {name cell inputs {output Y}} {
  global added
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] ${name}_cell]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block $name]
  [$inst findITerm $output] connect $net
  lappend added $inst
  return $net
}

# Move one pin to another net, noting the cell and the net that loses it
set rewired [dict create]
set left_nets [dict create]
proc move_pin {inst pin net} {
  global rewired left_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  dict set rewired [$inst getName] 1
  dict set left_nets [$old getName] 1
  $iterm disconnect
  $iterm connect $net
  puts "patch: [$inst getName]/$pin from [$old getName] to [$net getName]"
}

# Registers that the patch reads, each by its inverted output
# Every flop is an SDFH with QN only, so a register's value is the
# complement of its QN net.
proc register_qn {name} {
  pin_net [instance $name] QN
}

set rst_late {u_rst_core.rst_late$_DFF_P_}
set reply_valid [instance {u_stream_rx.rx_stat_valid$_DFF_P_}]
set ready [instance {u_stream_rx.s_axis_tready$_DFF_P_}]
set cmd_valid_n [register_qn {u_stream_rx.cmd_valid$_DFF_P_}]
set job_swap_n [register_qn {u_update_ctrl.job_swap$_DFFE_PP_}]
for {set bit 0} {$bit < 3} {incr bit} {
  set state_n($bit) [register_qn "u_update_ctrl.exec_state\\\[$bit\\\]\$_DFFE_PP_"]
}
set error_code_n [register_qn {u_update_ctrl.upd_stat_head\[30\]$_DFFE_PP_}]

# Take the reset and the decoder's raise from the reply register's input
# The old input is NOR(rst, not raise), so the input that the reset tree
# drives is rst itself.
set raise_old [pin_net $reply_valid D]
set raise_driver {}
foreach iterm [$raise_old getITerms] {
  if {[$iterm isOutputSignal]} {
    set raise_driver [$iterm getInst]
  }
}
if {$raise_driver eq "" || ![string match NOR2x* [[$raise_driver getMaster] getName]]} {
  error "the reply register's input is not driven by a NOR2"
}

# Follow a net back through buffers and inverters to a cell that is neither
proc source_of {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [pin_net $driver A]
  }
}

# The reset is the synchronizer's test-mode mux, whose fan-in holds rst_late.
# By the NOR's function, the input that it reaches is rst and not its
# complement.
proc reaches_register {inst name depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      if {[$driver getName] eq $name} {
        return 1
      }
      if {$depth > 0 && ![[$driver getMaster] isSequential] && [reaches_register $driver $name [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set rst ""
foreach pin {A B} {
  set net [pin_net $raise_driver $pin]
  set source [source_of $net]
  if {$source ne "" && [reaches_register $source $rst_late 3]} {
    set rst $net
  }
}
if {$rst eq ""} {
  error "no input of [$raise_driver getName] is the core reset"
}
puts "patch: reset taken from [$rst getName], raise from [$raise_old getName]"

# Owed reply: cmd_valid, or the executor in TAKE (1) or READ (2), or in
# COPY, LOAD or APPLY (4 to 6) for a command rather than the swap
set state_odd [gate eco_owed_state_odd XOR2x1_ASAP7_75t_R [list A $state_n(1) B $state_n(0)]]
set take_read [gate eco_owed_take_read AND2x2_ASAP7_75t_R [list A $state_n(2) B $state_odd]]
set not_solution [gate eco_owed_not_solution OR2x2_ASAP7_75t_R [list A $state_n(1) B $state_n(0)]]
set job_command_n [gate eco_owed_job_command_n NAND2x1_ASAP7_75t_R [list A $not_solution B $job_swap_n]]
set job_running [gate eco_owed_job_running NOR2x1_ASAP7_75t_R [list A $state_n(2) B $job_command_n]]
set executor_free [gate eco_owed_executor_free NOR2x1_ASAP7_75t_R [list A $take_read B $job_running]]
set owed [gate eco_owed NAND2x1_ASAP7_75t_R [list A $cmd_valid_n B $executor_free]]
set owed_n [gate eco_owed_n AND2x2_ASAP7_75t_R [list A $cmd_valid_n B $executor_free]]

# Reply wait register, beside the reply register on its clock leaf and in
# its scan chain
set wait_flop [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] {u_stream_rx.reply_wait$_DFF_P_}]
lappend added $wait_flop
set wait_n [odb::dbNet_create $block eco_reply_wait_n]
[$wait_flop findITerm QN] connect $wait_n
[$wait_flop findITerm CLK] connect [pin_net $reply_valid CLK]
[$wait_flop findITerm SE] connect [pin_net $reply_valid SE]

# Reply ready, raised now or waiting, outside reset
set waiting [gate eco_reply_waiting NOR2x1_ASAP7_75t_R [list A $rst B $wait_n]]
set ready_n [gate eco_reply_ready_n NOR2x1_ASAP7_75t_R [list A $raise_old B $waiting]]

# Raise the reply when nothing is owed, else wait
set raise_new [gate eco_reply_raise NOR2x1_ASAP7_75t_R [list A $ready_n B $owed]]
set wait_next [gate eco_reply_wait_next NOR2x1_ASAP7_75t_R [list A $ready_n B $owed_n]]
move_pin $reply_valid D $raise_new
[$wait_flop findITerm D] connect $wait_next

# Hold tready low while a reply waits
set ready_old [pin_net $ready D]
set ready_new [gate eco_ready_next OA21x2_ASAP7_75t_R [list A1 $ready_n A2 $owed_n B $ready_old]]
move_pin $ready D $ready_new

# Stitch the new flop in after the reply register
# An inverter after it keeps the bits of the rest of the chain as they were,
# so that scan_out still repeats scan_in.
set chains_in $::env(ECO_CHAINS)
set channel [open $chains_in]
set header [gets $channel]
set rows {}
while {[gets $channel line] >= 0} {
  lappend rows [split $line \t]
}
close $channel
set position -1
set reply_name [$reply_valid getName]
foreach row $rows {
  if {[lindex $row 2] eq $reply_name} {
    lassign $row chain position
  }
}
if {$position < 0} {
  error "the reply register is in no chain of $chains_in"
}
set next_name ""
foreach row $rows {
  if {[lindex $row 0] == $chain && [lindex $row 1] == $position + 1} {
    set next_name [lindex $row 2]
  }
}
if {$next_name eq ""} {
  error "the reply register ends chain $chain"
}
set next_flop [instance $next_name]
[$wait_flop findITerm SI] connect [pin_net $next_flop SI]
set scan_next [gate eco_scan_reply_wait INVx1_ASAP7_75t_R [list A $wait_n]]
move_pin $next_flop SI $scan_next

# Write the chains with the new flop
set channel [open $reports/chains.tsv w]
puts $channel $header
foreach row $rows {
  lassign $row row_chain row_position flop clock complemented
  if {$row_chain == $chain && $row_position > $position} {
    incr row_position
  }
  puts $channel [join [list $row_chain $row_position $flop $clock $complemented] \t]
  if {$row_chain == $chain && $row_position == $position} {
    puts $channel [join [list $chain [expr {$position + 1}] [$wait_flop getName] $clock [expr {!$complemented}]] \t]
  }
}
close $channel
puts "patch: [$wait_flop getName] stitched into chain $chain at position [expr {$position + 1}]"

# Note the clock leaf that gains the flop, and its new pin
set leaf [pin_net $reply_valid CLK]
set channel [open $reports/clock_leaves.txt w]
puts $channel [list [$leaf getName] [$wait_flop getName] CLK]
close $channel
puts "patch: [$wait_flop getName] clocked from [$leaf getName]"

# Return CMD_ERROR's beat whole to the status queue
# The data register keeps its own value, and only the queue's entries read
# it ORed with the command's bits when the head holds CMD_ERROR.
proc reaches {inst depth} {
  set found {}
  set net [pin_net $inst Y]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} {
      lappend found "[$load getName]/[[$iterm getMTerm] getName]"
    } elseif {$depth > 0} {
      lappend found {*}[reaches $load [expr {$depth - 1}]]
    }
  }
  return $found
}

for {set bit 16} {$bit < 22} {incr bit} {
  set data [instance "u_update_ctrl.upd_stat_data\\\[$bit\\\]\$_DFFE_PP_"]
  set data_n [pin_net $data QN]
  set flag_n [register_qn "u_stream_rx.command\\\[$bit\\\]\$_DFF_P_"]
  set entry_loads {}
  foreach iterm [$data_n getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] isSequential]} continue
    set ends [reaches $load 6]
    set to_entries [llength [lsearch -all -regexp $ends {^u_stream_tx\.g_entry}]]
    if {$to_entries == 0} continue
    if {$to_entries != [llength $ends]} {
      error "[$load getName] feeds the status queue and other registers: $ends"
    }
    lappend entry_loads $iterm
  }
  if {[llength $entry_loads] != 4} {
    error "upd_stat_data\[$bit\] reaches [llength $entry_loads] entry loads, not 4"
  }
  set word_n [gate "eco_error_word_n_$bit" OA21x2_ASAP7_75t_R [list A1 $error_code_n A2 $flag_n B $data_n]]
  foreach iterm $entry_loads {
    move_pin [$iterm getInst] [[$iterm getMTerm] getName] $word_n
  }
}

# Place each new cell at the middle of the pins that it connects to
# Two passes let cells that drive each other settle near their loads.
for {set pass 0} {$pass < 2} {incr pass} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {![llength $xs]} {
      error "[$inst getName] connects to no placed cell"
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
global_connect

# List the new cells, and count the cells and nets that the patch touches
set channel [open $reports/added.txt w]
set touched $left_nets
foreach inst $added {
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
close $channel
set channel [open $reports/size.txt w]
puts $channel "cells_added [llength $added]"
puts $channel "cells_rewired [dict size $rewired]"
puts $channel "nets_touched [dict size $touched]"
close $channel
puts "patch: [llength $added] cells added and [dict size $rewired] rewired, [dict size $touched] nets touched"

save_stage patch
