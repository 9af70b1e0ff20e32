# Spare-cell base settings, over the compact derivative's

source flow/compact.tcl

# Floorplan
# The same core, which the spares and revision ties take from 62.2% to
# 62.8% at the start
set core_utilization 0.63

# Spare islands
# Every island holds each kind of spare. They stand on a grid of 10 columns
# by 7 rows over the core, less the places on macros, halos and the
# channels' mouths.
# The 2-1 mux is AO22 with an inverter, since the kit has no MUX2.
set spare_grid {10 7}
set spare_island {
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  INVx1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_island_width 3.6
# The feedback domain's registers reach 71 um north of the die's south edge
# in the FIFO's room, so the four lowest grid places there get an island on
# fb_clk 6.5 um west of them
set spare_feedback_rows 4
set spare_feedback_offset 6.5

# Revision ties, a high and a low for each bit, in one row beside the ID
# register's read logic, which a trial placement put at about 34.5, 53 um
set revision_ties {u_stream_rx.u_revision.g_bit*}
set revision_tie_count 16
set revision_value 0x01
set revision_place {34.5 53.0}

# Scan
# Spare flops stay off a chain's end like a synchronizer's first stage, so
# that a fix can make any of them one
lappend synchronizer_first_stages spare_*

# Power grid
# Every macro but coef gets two M7 pairs of its own, 8.64 um apart, centred
# on it and on the M7 tracks
set macro_m7_pitch 8.64
set m7_track_offset 0.016
set m7_track_pitch 0.064

# Clock tree
# Built for 55 ps at SS, the base's tree left a clock gate at 61 ps at TT
# once extracted, at the end of a top net across the core. At 48 ps the
# worst tree pin read 49 ps at TT, with the same skew.
set clock_max_slew 48

# Each chain is restitched leaf by leaf after the tree is built, which
# halves the scan hops that need a delay buffer (see the plan, Scan-hop
# padding)
set scan_reorder 1

# Hold at FF in every mode, which check-clocks holds the final layout to
set hold_aim 10
