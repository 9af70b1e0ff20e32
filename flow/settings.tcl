# Layout settings

set design feldspar_dpd
set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count 4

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
# Die margin of eight rows and 45 M4 tracks, so that macros flush with the
# core edge keep their pins on track
set core_margin 2.16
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
set m6_width 0.288
set m6_pitch 4.32
set m7_width 0.544
set m7_pitch 21.6
set mesh_width 1.6
set mesh_pitch 21.6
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
