# Picture of the cells that the functional ECO added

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

# Read the added cells and the box around them
set channel [open $::env(IMAGE_ADDED)]
set names {}
while {[gets $channel line] >= 0} {
  lappend names [lindex $line 0]
}
close $channel
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] \
  {expr {double($value) / [$block getDbUnitsPerMicron]}}]
puts "image: [llength $names] cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Highlight them among the cells, without wires
foreach name $names {
  select -type Inst -name $name -highlight 0
}
save_image -area $area -width 760 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE_PNG)
exit
