# Scan chains

source flow/common.tcl
open_stage pdn

# Place once to learn where the flops stand
global_placement -density $place_density

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin, through the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flops by clock
set core_flops {}
set feedback_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $entry}
    fb_clk {lappend feedback_flops $entry}
    default {error "scan flop [$inst getName] has no clock from a port"}
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $feedback_flops] on fb_clk"

# Order flops along a stripe, south from its north-west end and back north
# on its east half, so that both ends of a chain lie near the scan pins
proc stripe_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $flops $half end]]
  return [concat $west $east]
}

# Cut the clk flops into stripes of equal count from west to east
set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [stripe_order [lrange $core_flops $first $last]]
}
lappend chains [stripe_order $feedback_flops]

# Keep a synchronizer's first stage off the end of a chain, since it would
# then drive the route to scan_out and lose resolution time
proc is_first_stage {entry} {
  global synchronizer_first_stages
  set name [[lindex $entry 0] getName]
  foreach pattern $synchronizer_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap a first stage at the end with the nearest flop before it
set stitched {}
foreach flops $chains {
  set end [expr {[llength $flops] - 1}]
  set index $end
  while {$index > 0 && [is_first_stage [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < $end} {
    set kept [lindex $flops $index]
    set flops [lreplace $flops $index $index [lindex $flops $end]]
    set flops [lreplace $flops $end $end $kept]
  }
  lappend stitched $flops
}

# Give a pin a net, making one where it has none
proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in through SI and QN to scan_out
# SDFH flops have only QN, so every second register holds the complement of
# the bit shifted in, as chains.tsv lists. The chain's last stage is an
# inverter where the chain is odd, so that scan_out repeats scan_in exactly
# as many cycles later as the chain is long.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
file mkdir $build/scan
set listing [open $build/scan/chains.tsv w]
puts $listing "chain\tposition\tflop\tclock\tcomplemented"
set chain 0
foreach flops $stitched {
  set length [llength $flops]
  if {$length > $scan_chain_limit} {
    error "chain $chain holds $length flops, over $scan_chain_limit"
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach entry $flops {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${chain}_$position"]
    puts $listing [format "%d\t%d\t%s\t%s\t%d" $chain $position [$inst getName] \
      [clock_port [$inst findITerm CLK]] [expr {$position % 2}]]
    incr position
  }

  # Drive scan_out from the last flop, replacing the constant from synthesis
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set master [expr {$length % 2 ? $inverter_master : $buffer_master}]
  set driver [odb::dbInst_create $block $master "scan_out_stage_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  puts [format "scan: chain %2d, %3d flops on %s, ends at %s" $chain $length \
    [clock_port [[lindex $flops 0 0] findITerm CLK]] [[lindex $flops end 0] getName]]
  incr chain
}
close $listing

# Drop tie cells that drove only the old scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    puts "scan: removed [$inst getName], which now drives nothing"
    odb::dbInst_destroy $inst
  }
}

# Connect the supplies of the new cells
global_connect

save_stage scan
