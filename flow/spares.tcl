# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]

# Keep-out boxes: macros with their halos, and the blockages
set keep_out {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Cut the island's cells into rows no wider than the island
set island_rows {{}}
set row_width 0
foreach {name count} $spare_island {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the kit"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    set width [$master getWidth]
    if {$row_width > 0 && $row_width + $width > round($spare_island_width * $dbu)} {
      lappend island_rows {}
      set row_width 0
    }
    lset island_rows end [concat [lindex $island_rows end] [list $master]]
    incr row_width $width
  }
}
set tie_master [$db findMaster $spare_tie]
lset island_rows 0 [concat [list $tie_master] [lindex $island_rows 0]]
set island_width 0
foreach row $island_rows {
  set width 0
  foreach master $row {
    incr width [$master getWidth]
  }
  set island_width [expr {max($island_width, $width)}]
}
set island_height [expr {[llength $island_rows] * $row_step}]

# Find the row that holds a span, and the cells already placed in it
proc row_at {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc placed_in {y} {
  global row_step placed
  set spans {}
  foreach box $placed {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y + $row_step && $y < $y1} {
      lappend spans [list $x0 $x1]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# Give an input a tie net and an output none
proc tie_inputs {inst tie_net skip} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getName] in $skip} continue
    if {[$iterm isInputSignal]} {
      $iterm connect $tie_net
    }
  }
}

# Place one island around a point, unless it would cover a macro, a halo
# or a blockage
proc place_island {center_x center_y domain prefix} {
  global block dbu site_step row_step island_width island_height island_rows keep_out tie_master
  global scan_enable listing cells area
  set core_box [$block getCoreArea]
  set x0 [expr {[$core_box xMin] + $site_step * round(($center_x - $island_width / 2.0 - [$core_box xMin]) / $site_step)}]
  set y0 [expr {[$core_box yMin] + $row_step * round(($center_y - $island_height / 2.0 - [$core_box yMin]) / $row_step)}]
  set box [list $x0 $y0 [expr {$x0 + $island_width}] [expr {$y0 + $island_height}]]
  foreach other $keep_out {
    if {[overlaps $box $other]} {
      puts [format "spares: no island at %.2f %.2f, on a macro or blockage" \
        [expr {double($center_x) / $dbu}] [expr {double($center_y) / $dbu}]]
      return 0
    }
  }
  set clock_net [$block findNet $domain]
  set tie_net [odb::dbNet_create $block ${prefix}_low]

  # Pack each row from the west, stepping over taps
  set y $y0
  set index 0
  foreach masters $island_rows {
    set row [row_at $x0 [expr {$x0 + $island_width}] $y]
    if {$row eq ""} {
      error [format "spares: no row under island %s at %.3f %.3f" $prefix \
        [expr {double($x0) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set spans [placed_in $y]
    set x $x0
    foreach master $masters {
      foreach span $spans {
        lassign $span span_x0 span_x1
        if {$x < $span_x1 && $span_x0 < $x + [$master getWidth]} {
          set x $span_x1
        }
      }
      if {$master eq $tie_master} {
        set name ${prefix}_tie
      } else {
        set name ${prefix}_$index
        incr index
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$master eq $tie_master} {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
      } elseif {[$master isSequential]} {
        tie_inputs $inst $tie_net {CLK SE SI}
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
      } else {
        tie_inputs $inst $tie_net {}
        $inst setDoNotTouch 1
      }
      puts $listing [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $prefix $domain $name [$master getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
      set x [expr {$x + [$master getWidth]}]
      incr cells
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    incr y $row_step
  }
  $tie_net setDoNotTouch 1
  return 1
}

# Place the islands on a grid over the core, with spare flops on clk. The
# lowest grid places in the FIFO's column get a second island beside them,
# whose spare flops take the feedback clock.
lassign $spare_grid columns rows
set core_box [$block getCoreArea]
set column_pitch [expr {double([$core_box dx]) / $columns}]
set row_pitch [expr {double([$core_box dy]) / $rows}]
set scan_enable [[$block findBTerm scan_en] getNet]
file mkdir $build/floorplan
set listing [open $build/floorplan/spares.tsv w]
puts $listing "island\tdomain\tinstance\tcell\tx\ty\torient"
set core_islands 0
set feedback_islands 0
set cells 0
set area 0
for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
  for {set grid_column 0} {$grid_column < $columns} {incr grid_column} {
    set center_x [expr {[$core_box xMin] + ($grid_column + 0.5) * $column_pitch}]
    set center_y [expr {[$core_box yMin] + ($grid_row + 0.5) * $row_pitch}]
    incr core_islands [place_island $center_x $center_y clk spare_c$core_islands]
    set um_x [expr {double($center_x) / $dbu}]
    if {$um_x > $fifo_lx && $um_x < $fifo_ux && $grid_row < $spare_feedback_rows} {
      set feedback_x [expr {$center_x - round($spare_feedback_offset * $dbu)}]
      incr feedback_islands [place_island $feedback_x $center_y fb_clk spare_f$feedback_islands]
    }
  }
}
close $listing
if {!$feedback_islands} {
  error "spares: no island on fb_clk"
}
puts [format "spares: %d islands on clk and %d on fb_clk, of %d rows, %d cells, %.1f um2" \
  $core_islands $feedback_islands [llength $island_rows] $cells $area]

# Place the revision's ties as one fixed row beside the ID register's read
# logic, each bit's high and low tie side by side, so that a metal change
# moves a bit with a wire of a few tracks. Their bit nets are kept from
# repair.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match $revision_ties [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != $revision_tie_count} {
  error "spares: [llength $revision_cells] revision ties found, $revision_tie_count expected"
}
set revision_cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_cells]
lassign $revision_place center_x center_y
set width 0
foreach inst $revision_cells {
  incr width [[$inst getMaster] getWidth]
}
set core_box [$block getCoreArea]
set x [expr {[$core_box xMin] + $site_step * round((round($center_x * $dbu) - $width / 2.0 - [$core_box xMin]) / $site_step)}]
set y [expr {[$core_box yMin] + $row_step * round((round($center_y * $dbu) - [$core_box yMin]) / $row_step)}]
set row [row_at $x [expr {$x + $width}] $y]
if {$row eq ""} {
  error "spares: no row under the revision ties at $revision_place"
}
foreach span [placed_in $y] {
  lassign $span span_x0 span_x1
  if {$x < $span_x1 && $span_x0 < $x + $width} {
    error "spares: the revision ties at $revision_place would cover a placed cell"
  }
}
set listing [open $build/floorplan/spares.tsv a]
foreach inst $revision_cells {
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      $net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  puts $listing [format "revision\t-\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
close $listing
puts [format "spares: %d revision ties at %.3f %.3f" [llength $revision_cells] $center_x $center_y]
