# Scan reorder by clock leaf

# Give the clock leaf buffer of a flop
proc leaf_driver {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Give the early clk-to-QN delay of a flop at one corner
proc qn_delay {inst corner} {
  set name [$inst getName]
  with_output_to_variable clock_text {report_arrival -scene $corner -digits 3 [get_pins -of_objects [get_cells $name] -filter "is_clock == true"]}
  with_output_to_variable qn_text {report_arrival -scene $corner -digits 3 [get_pins $name/QN]}
  if {![regexp {\) r ([-0-9.]+):} $clock_text -> clock]} {
    return 0
  }
  set early [lmap {match value} [regexp -all -inline {[rf] ([-0-9.]+):[-0-9.]+} $qn_text] {set value}]
  if {![llength $early]} {
    return 0
  }
  return [expr {[tcl::mathfunc::min {*}$early] - $clock}]
}

# Give the midpoint of an instance in database units
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Shorten an open path by segment reversal, its start and end kept
proc untangle {order from last} {
  set points [list $from]
  foreach inst $order {
    lappend points [inst_center $inst]
  }
  if {$last ne ""} {
    lappend points [inst_center $last]
  }
  set count [llength $order]
  set better 1
  while {$better} {
    set better 0
    for {set i 1} {$i < $count} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] ax ay
      lassign [lindex $points $i] bx by
      for {set j [expr {$i + 1}]} {$j <= $count} {incr j} {
        lassign [lindex $points $j] cx cy
        set before [expr {abs($ax - $bx) + abs($ay - $by)}]
        set after [expr {abs($ax - $cx) + abs($ay - $cy)}]
        if {$j + 1 < [llength $points]} {
          lassign [lindex $points [expr {$j + 1}]] dx dy
          set before [expr {$before + abs($cx - $dx) + abs($cy - $dy)}]
          set after [expr {$after + abs($bx - $dx) + abs($by - $dy)}]
        }
        if {$after < $before} {
          set points [concat [lrange $points 0 [expr {$i - 1}]] [lreverse [lrange $points $i $j]] [lrange $points [expr {$j + 1}] end]]
          set order [concat [lrange $order 0 [expr {$i - 2}]] [lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]] [lrange $order $j end]]
          lassign [lindex $points $i] bx by
          set better 1
        }
      }
    }
  }
  if {$last ne ""} {
    lappend order $last
  }
  return $order
}

# Order a leaf group from a point, nearest first, with one flop kept for last
proc group_order {flops from last} {
  set left [lsearch -all -inline -not -exact $flops $last]
  set order {}
  lassign $from px py
  while {[llength $left]} {
    set best ""
    foreach inst $left {
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [inst_center $best] px py
  }
  return [untangle $order $from $last]
}

# Remove buffers that drove only a scan input
proc drop_dangling {net} {
  set count 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq ""} break
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    set net $input
  }
  return $count
}

# Restitch the inside of each chain leaf by leaf and list the new order
# Both ends stay, so the chain keeps its scan pins, its end stage and a
# synchronizer's first stage off its end. A leaf group is left from the
# flop with the slowest clk-to-QN, since that hop crosses leaves.
proc reorder_chains {chains_in chains_out corner} {
  set block [ord::get_db_block]
  set chains [dict create]
  set listing [open $chains_in]
  gets $listing
  while {[gets $listing line] >= 0} {
    lassign [split $line \t] chain position flop clock
    dict lappend chains $chain [$block findInst $flop]
    dict set clocks $chain $clock
  }
  close $listing
  set output [open $chains_out w]
  puts $output "chain\tposition\tflop\tclock\tcomplemented"
  set dropped 0
  dict for {chain flops} $chains {
    set head [lindex $flops 0]
    set tail [lindex $flops end]

    # Group the inner flops by leaf, in the order of their mean position
    set groups [dict create]
    set places [dict create]
    set index 0
    foreach inst [lrange $flops 1 end-1] {
      dict lappend groups [leaf_driver $inst] $inst
      dict lappend places [leaf_driver $inst] [incr index]
    }
    set means [lmap {leaf indices} $places {
      list $leaf [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    }]
    set keys [lmap entry [lsort -real -index 1 $means] {lindex $entry 0}]
    set head_leaf [leaf_driver $head]
    set tail_leaf [leaf_driver $tail]
    if {$head_leaf in $keys} {
      set keys [linsert [lsearch -all -inline -not -exact $keys $head_leaf] 0 $head_leaf]
    }
    if {$tail_leaf in $keys && $tail_leaf ne $head_leaf} {
      set keys [concat [lsearch -all -inline -not -exact $keys $tail_leaf] [list $tail_leaf]]
    }

    # Order each group
    set order [list $head]
    set from [inst_center $head]
    foreach leaf $keys {
      set members [dict get $groups $leaf]
      set last ""
      if {$leaf ne $tail_leaf} {
        set slowest -1
        foreach inst $members {
          set delay [qn_delay $inst $corner]
          if {$delay > $slowest} {
            set slowest $delay
            set last $inst
          }
        }
      }
      set part [group_order $members $from $last]
      lappend order {*}$part
      set from [inst_center [lindex $part end]]
    }
    lappend order $tail
    if {[llength $order] != [llength $flops]} {
      error "scan reorder lost flops of chain $chain"
    }

    # Restitch the inner hops
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      set net [$si getNet]
      $si disconnect
      incr dropped [drop_dangling $net]
    }
    set previous $head
    foreach inst [lrange $order 1 end] {
      [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
      set previous $inst
    }
    set position 0
    foreach inst $order {
      puts $output [format "%d\t%d\t%s\t%s\t%d" $chain $position [$inst getName] [dict get $clocks $chain] [expr {$position % 2}]]
      incr position
    }
    puts "scan reorder: chain $chain, [llength $order] flops in [llength $keys] leaf groups"
  }
  close $output
  puts "scan reorder: removed $dropped buffers that drove only old scan inputs"
}
