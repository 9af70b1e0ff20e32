# Close-up of the used spares and their nets

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Read the names of the spares and of the nets
proc read_names {path} {
  set channel [open $path]
  set names {}
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  if {[llength $names] == 0} {
    error "$path names nothing"
  }
  return $names
}
set spares [read_names $::env(IMAGE_SPARES)]
set nets [read_names $::env(IMAGE_NETS)]

# Find the box around the spares
set xs {}
set ys {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set spare_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
  [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
puts "zoom: [llength $spares] spares within [format {%.2f %.2f %.2f %.2f} {*}[lmap value $spare_box {expr {$value / $micron}}]] um"

# Collect the wire segments of each net from its routing
set decoder [odb::dbWireDecoder]
set segments [dict create]
set unrouted {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "the layout has no net $name"
  }
  dict set segments $name {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
      if {$last ne {} && $last ne $point} {
        dict lappend segments $name [concat $last $point]
      }
      set last $point
    }
  }
}
set routed [expr {[llength $nets] - [llength $unrouted]}]
if {[llength $unrouted] > 0} {
  puts "zoom: nets without wires (one pin left): [join $unrouted {, }]"
}

# Take the box of spares and wires with a margin. A side longer than the
# span is cut to the span around the spares, so that a net that runs far
# does not shrink the island to a dot.
set margin [expr {1.0 * $micron}]
set span 30.0
if {[info exists ::env(IMAGE_SPAN)]} {
  set span $::env(IMAGE_SPAN)
}
set span [expr {$span * $micron}]
set area {}
foreach axis {0 1} values [list $xs $ys] {
  set low [expr {[tcl::mathfunc::min {*}$values] - $margin}]
  set high [expr {[tcl::mathfunc::max {*}$values] + $margin}]
  if {$high - $low > $span} {
    set centre [expr {([lindex $spare_box $axis] + [lindex $spare_box [expr {$axis + 2}]]) / 2.0}]
    set start [expr {min(max($centre - $span / 2.0, $low), $high - $span)}]
    set low $start
    set high [expr {$start + $span}]
  }
  lappend area $low $high
}
lassign $area x0 x1 y0 y1

# Measure the wire inside the window, and name each net that it cuts
set total 0.0
set inside 0.0
set cut {}
dict for {name net_segments} $segments {
  set net_total 0.0
  set net_inside 0.0
  foreach segment $net_segments {
    lassign $segment ax ay bx by
    set net_total [expr {$net_total + abs($bx - $ax) + abs($by - $ay)}]
    set low_x [expr {max(min($ax, $bx), $x0)}]
    set high_x [expr {min(max($ax, $bx), $x1)}]
    set low_y [expr {max(min($ay, $by), $y0)}]
    set high_y [expr {min(max($ay, $by), $y1)}]
    if {$low_x <= $high_x && $low_y <= $high_y} {
      set net_inside [expr {$net_inside + ($high_x - $low_x) + ($high_y - $low_y)}]
    }
  }
  set total [expr {$total + $net_total}]
  set inside [expr {$inside + $net_inside}]
  if {$net_total - $net_inside > 0.5 * $micron} {
    lappend cut [format {%s %.1f of %.1f um} $name [expr {($net_total - $net_inside) / $micron}] [expr {$net_total / $micron}]]
  }
}
set window [lmap value [list $x0 $y0 $x1 $y1] {expr {$value / $micron}}]
set cut_text [expr {[llength $cut] > 0 ? "outside: [join $cut {, }]" : "nothing cut"}]
puts [format {image: %d spares and %d nets (%d routed) within %.1f %.1f %.1f %.1f um, %.1f of %.1f um of wire inside, %s} \
  [llength $spares] [llength $nets] $routed {*}$window [expr {$inside / $micron}] [expr {$total / $micron}] $cut_text]

# Draw cell outlines only, the spares in magenta, the nets of tie cells in
# green and the other nets in yellow. The tie nets take another colour
# because the spare island's tie net has a pin on every unused spare and
# would hide the used ones.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set tie_nets {}
foreach name $nets {
  set group 1
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      set group 2
      lappend tie_nets $name
      break
    }
  }
  select -type Net -name $name -highlight $group
}
foreach name $spares {
  select -type Inst -name $name -highlight 3
}
puts "zoom: tie nets in green: [join $tie_nets {, }]"

# Label the spares below their row, where fewer of the wires run
set width 400
set label_size 10
set label_x [expr {[lindex $spare_box 2] / $micron}]
set label_y [expr {[lindex $spare_box 1] / $micron - 0.5}]
add_label -position [list $label_x $label_y] -anchor "top right" -color magenta -size $label_size [join $spares ", "]

save_image -area $window -width $width $::env(IMAGE_PNG)
puts "zoom: wrote $::env(IMAGE_PNG)"

# Draw the island row at a larger scale, with each spare named at the top
# or bottom edge in turn, since the cells sit closer than their names are long
gui::clear_labels
set centre_x [expr {([lindex $spare_box 0] + [lindex $spare_box 2]) / 2.0 / $micron}]
set centre_y [expr {([lindex $spare_box 1] + [lindex $spare_box 3]) / 2.0 / $micron}]
set detail_width [expr {([lindex $spare_box 2] - [lindex $spare_box 0]) / $micron + 2.4}]
set detail_height [expr {0.4 * $detail_width}]
set detail [list [expr {$centre_x - $detail_width / 2}] [expr {$centre_y - $detail_height / 2}] \
  [expr {$centre_x + $detail_width / 2}] [expr {$centre_y + $detail_height / 2}]]
set order [lsort -real -index 1 [lmap name $spares {list $name [[[$block findInst $name] getBBox] xMin]}]]
set above 1
foreach entry $order {
  set box [[$block findInst [lindex $entry 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  if {$above} {
    add_label -position [list $x [lindex $detail 3]] -anchor "top center" -color magenta -size $label_size [lindex $entry 0]
  } else {
    add_label -position [list $x [expr {[lindex $detail 1] + 0.05}]] -anchor "bottom center" -color magenta -size $label_size [lindex $entry 0]
  }
  set above [expr {!$above}]
}
puts [format {image: detail of the spares within %.2f %.2f %.2f %.2f um} {*}$detail]
save_image -area $detail -width $width $::env(IMAGE_DETAIL_PNG)
puts "zoom: wrote $::env(IMAGE_DETAIL_PNG)"
exit
