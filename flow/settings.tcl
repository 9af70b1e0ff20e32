# Layout settings

set design feldspar_dpd
set platform $::env(FLOW_HOME)/platforms/asap7
# A copy of the kit in the platform's own layout, such as the kit update's
if {[info exists ::env(FLOW_PLATFORM)]} {
  set platform $::env(FLOW_PLATFORM)
}
set thread_count 4

# Constraints of the layout stages, and the folder of the sign-off modes'
set flow_sdc constraints/flow.sdc
set mode_constraints constraints

# Floorplan
# The core holds the scan netlist's standard cells and the macros at 56%,
# 1.3:1 wide to high. From the synthesis of the complete RTL: 7,231.9 um2 of
# standard cells, 628.8 um2 more once its 8,626 flops are scan flops, and
# 3,257.9 um2 of macros make 11,118.6 um2, so 19,855 um2 of core. That is
# 160.66 x 123.58 um, taken as 2,975 sites by 458 rows.
set core_utilization 0.56
set core_aspect 1.3
set core_width 160.650
set core_height 123.660
# Die margins: 53 sites west and east make the die 1.3:1 (166.374 x
# 127.980 um). Eight rows, 45 M4 tracks, south and north keep the pins of
# macros flush with the core edge on track.
set core_margin_x 2.862
set core_margin_y 2.16
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270

# Macros
set macro_halo 2.0
set capture_channel 10.0
set solver_gap 10.0
set fifo_gap 8.0
set mouth_depth 8.0

# Rows and taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.16
# First core straps of the vertical layers, from the die's west edge
set m5_start 3.24
set m7_start 7.56
set m9_start 7.56
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 21.6
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
# Macros stand 53 sites from the west die edge. Their straps keep the tracks
# that they take at 40 sites (45 M5 tracks), so the offsets over them lose
# 30 nm on M5 and gain 2 nm on M7.
set macro_m5_offset 1.05
set coef_m7_offset 1.082
set coef_m6_pitch 2.16
set coef_m7_pitch 4.32
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The kit gives M8 and M9 no resistance; these are its extraction rules'
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
set scan_chains 16
set scan_chain_limit 700
set scan_feedback_chain 15
set scan_flop_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set synchronizer_first_stages {*.sync_meta* *.rst_meta*}

# Placement
# Over four seeds, 0.65 left 21 to 54 ps of setup slack after placement and
# 0.70 left 9 to 24 ps.
set place_density 0.65

# Cells
# The specification's limit on the share of SLVT cells
set slvt_share_limit 0.35

# Clock tree
# Clock wires are estimated on M5 (set in common.tcl), where the trunks run.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set clock_max_skew 25
# Sign-off holds the clock pins to 60 ps at TT. Built for 55 ps at SS, the
# tree gives about 40 ps at TT.
set clock_max_slew 55
set timing_corners {SS FF}

# Timing repair
# The specification keeps 30 ps of setup slack at SS for the late kit
# update, and the repair aims 10 ps past it. The hold margin covers the move
# from estimated to extracted wires.
set setup_margin 40
set hold_margin 5

# Routing
# Every layer is under 30% used after global routing. The one tight spot is
# M6 over the capture row, where write data shared by both macro pairs cross
# the macros and drop to the pins of cap_z1. A cut of 0.25 left three M6
# edges over capacity there, 0.15 leaves none.
set routing_adjustment 0.15
# Stop before detailed routing below these slacks at global route
set routed_setup_floor 0
set routed_hold_floor -10

# Routed repair
# The routed layout is timed with extracted wires, which sign-off reads too,
# so only a small margin is kept for what its own extraction reads apart.
set eco_setup_margin 35
set eco_hold_margin 2
# Hold into the reset synchronizers in scan shift, padded with a slow
# buffer up to 10 ps, for the wire that the new cells still lack
set reset_hold_buffer BUFx2_ASAP7_75t_R
set reset_hold_target 10

# Fill
# A gap takes filler of the threshold voltage of the cells beside it, so
# each kind is listed in all three.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set final_corners {SS TT FF}

# A derivative's settings over these, named by FLOW_VARIANT: the compact
# derivative reads flow/compact.tcl
set variant released
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
  set variant $::env(FLOW_VARIANT)
  if {![file readable flow/$variant.tcl]} {
    error "no settings for the variant $variant: flow/$variant.tcl is missing"
  }
  source flow/$variant.tcl
}
