# Floorplan

source flow/common.tcl
read_platform
read_verilog $build/synth/$design.v
link_design $design

# Lay out the core with the fixed outline
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_margin_x + $core_width}]
set core_uy [expr {$core_margin_y + $core_height}]
set die_width [expr {$core_ux + $core_margin_x}]
set die_height [expr {$core_uy + $core_margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the macros
set cap_z0 [find_macro fakeram_256x64 cap_z0]
set cap_y0 [find_macro fakeram_256x64 cap_y0]
set cap_z1 [find_macro fakeram_256x64 cap_z1]
set cap_y1 [find_macro fakeram_256x64 cap_y1]
set sums [find_macro fakeram7_128x64 sums]
set coef [find_macro fakeram7_64x28 coef]

# Give a macro's width in microns
proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Round down to a site boundary
proc on_sites {x} {
  global core_lx site_width
  return [expr {$core_lx + $site_width * floor(($x - $core_lx) / $site_width + 1e-6)}]
}

# Place the capture row on the south edge in the east
# Two mirrored pairs, each with its pins facing a channel, and the pairs
# back to back with their halos touching.
set capture_width [width_of $cap_y1]
set x_y1 [on_sites [expr {$core_ux - $capture_width}]]
set x_z1 [on_sites [expr {$x_y1 - $capture_channel - $capture_width}]]
set x_y0 [on_sites [expr {$x_z1 - 2 * $macro_halo - $capture_width}]]
set x_z0 [on_sites [expr {$x_y0 - $capture_channel - $capture_width}]]

# Place coef in the south-west corner and sums east of it, facing each other
# across the solver
set x_coef $core_lx
set x_sums [on_sites [expr {$x_coef + [width_of $coef] + $solver_gap}]]

# Check the room left for the FIFO and the feedback pins
set fifo_lx [expr {$x_sums + [width_of $sums] + $macro_halo}]
set fifo_ux [expr {$x_z0 - $macro_halo}]
if {$fifo_ux - $fifo_lx < $fifo_gap} {
  error [format "%.1f um left for the FIFO and feedback pins, %.1f needed" [expr {$fifo_ux - $fifo_lx}] $fifo_gap]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach {inst x orient} [list \
    $cap_z0 $x_z0 MY $cap_y0 $x_y0 R0 $cap_z1 $x_z1 MY $cap_y1 $x_y1 R0 \
    $coef $x_coef MY $sums $x_sums R0] {
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "macro %-14s %-15s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
check_macros

# Keep general logic out of the channels' mouths
set capture_top [[$cap_y1 getBBox] yMax]
foreach {west east} [list $cap_z0 $cap_y0 $cap_z1 $cap_y1] {
  set mouth [odb::dbBlockage_create $block \
    [expr {[[$west getBBox] xMax] + $halo}] \
    [expr {$capture_top - round($mouth_depth * $dbu)}] \
    [expr {[[$east getBBox] xMin] - $halo}] \
    $capture_top]
  $mouth setSoft
}

# Cut rows around the macros and place taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the spare islands, where the settings give them
if {[info exists spare_island]} {
  source flow/spares.tcl
}

# Swap in scan flops
source flow/scan_replace.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Read the constraints now that the scan flops stand
read_sdc $flow_sdc
set_layout_rules

# Place pins by interface
set north_half [format "%.3f-%.3f" [expr {$die_height / 2}] $die_height]
if {![info exists pin_order_file]} {
  set_io_pin_constraint -region left:$north_half -pin_names [get_ports {s_axis_*}]
  set_io_pin_constraint -region right:$north_half -pin_names [get_ports {m_axis_*}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $fifo_lx $fifo_ux] -pin_names [get_ports {fb_*}]
  set_io_pin_constraint -region top:* -pin_names [get_ports {clk rst_n scan_en test_mode scan_in[*] scan_out[*]}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  # Keep a released pin order: the pins of each edge are spread evenly over
  # the edge's room, in the listed order, each on a track
  set edge_rooms [dict create \
    west [list [expr {$die_height / 2}] [expr {$die_height - $core_margin_y}]] \
    east [list [expr {$die_height / 2}] [expr {$die_height - $core_margin_y}]] \
    south [list $fifo_lx $fifo_ux] \
    north [list $core_margin_x [expr {$die_width - $core_margin_x}]]]
  set channel [open $pin_order_file]
  set order [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge index name
    dict lappend order $edge [list $index $name]
  }
  close $channel
  set placed 0
  dict for {edge pins} $order {
    lassign [dict get $edge_rooms $edge] low high
    set pins [lsort -integer -index 0 $pins]
    set step [expr {($high - $low) / [llength $pins]}]
    set along [expr {$low + $step / 2}]
    foreach pin $pins {
      set name [lindex $pin 1]
      if {[get_ports -quiet $name] eq ""} {
        error "the pin order names $name, which is no port"
      }
      set track [expr {$pin_track_offset + $pin_track_pitch * round(($along - $pin_track_offset) / $pin_track_pitch)}]
      switch $edge {
        west {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $pin_half_length $track] \
          -pin_size [list [expr {2 * $pin_half_length}] $pin_width]}
        east {place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$die_width - $pin_half_length}] $track] \
          -pin_size [list [expr {2 * $pin_half_length}] $pin_width]}
        south {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track $pin_half_length] \
          -pin_size [list $pin_width [expr {2 * $pin_half_length}]]}
        north {place_pin -pin_name $name -layer $pin_layer_vertical -location [list $track [expr {$die_height - $pin_half_length}]] \
          -pin_size [list $pin_width [expr {2 * $pin_half_length}]]}
        default {error "the pin order names an edge $edge"}
      }
      set along [expr {$along + $step}]
      incr placed
    }
  }
  puts "pins: $placed placed in the order of $pin_order_file"
}

save_stage floorplan
