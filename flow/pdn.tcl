# Power grid

source flow/common.tcl
open_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# Place the vertical straps from the die edge, so that they keep their tracks
# whatever the west margin
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_start - $core_margin_x}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 1.08

# Leave most M7 tracks to signals
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.544 -pitch $m7_pitch -offset [expr {$m7_start - $core_margin_x}]

# Center the first M8 pair on coef
# coef draws as much power as a capture macro on an eighth of the area, in
# the corner where the mesh starts. With the pair north of it, its current
# ran down one M7 strap and along two M6 straps, for 3.9% of drop.
set coef [find_macro fakeram7_64x28 coef]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set coef_box [$coef getBBox]
set coef_middle [expr {double([$coef_box yMin] + [$coef_box yMax]) / 2 / $dbu}]
set m8_offset [expr {round(($coef_middle - $core_margin_y - ($mesh_width + $mesh_spacing) / 2) * 100) / 100.0}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset [expr {$m9_start - $core_margin_x}]

# Connect the layers
# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join each macro's M4 supply pins by M5 straps over it
# The macro grid keeps the core straps 1 um off the macro, half its halo,
# so that the rails of the first row beside it still reach a strap.
set grid_halo [expr {$macro_halo / 2}]
set halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
set coef_master [[$coef getMaster] getName]
if {![info exists macro_m7_pitch]} {
  define_pdn_grid -name macros -macro -cells [lsearch -all -inline -exact -not $srams $coef_master] \
    -voltage_domains CORE -halo $halo
  add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $macro_m5_offset
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
} else {
  # Give each macro but coef two M7 pairs of its own as well, centred on
  # it and on the M7 tracks, so that every macro has straps over it
  # wherever the row puts it
  set pair_span [expr {$macro_m7_pitch + 3 * $m7_width}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || $inst eq $coef} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set first [expr {$m7_track_offset + $m7_track_pitch * round(($middle - $pair_span / 2 + $m7_width / 2 - $m7_track_offset) / $m7_track_pitch)}]
    set grid [$inst getName]
    define_pdn_grid -name $grid -macro -instances $grid -voltage_domains CORE -halo $halo
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $macro_m5_offset
    add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_width -pitch $macro_m7_pitch \
      -offset [format %.3f [expr {$first - $x}]]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
    add_pdn_connect -grid $grid -layers {M7 M8}
    puts [format "supplies: %s gets M7 pairs from %.3f um" $grid $first]
  }
}

# Give coef its own M6 and M7 straps up to the M8 pair
define_pdn_grid -name coef -macro -instances [$coef getName] -voltage_domains CORE -halo $halo
add_pdn_stripe -grid coef -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid coef -layer M6 -width $m6_width -spacing 0.096 -pitch $coef_m6_pitch -offset 0.54
add_pdn_stripe -grid coef -layer M7 -width $m7_width -spacing 0.544 -pitch $coef_m7_pitch -offset $coef_m7_offset
add_pdn_connect -grid coef -layers {M4 M5}
add_pdn_connect -grid coef -layers {M5 M6}
add_pdn_connect -grid coef -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid coef -layers {M7 M8}

pdngen
check_supplies

# Check that each supply net is one piece from its M9 pins down
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
