First routed layout and sign-off run
====================================

The layout at commit 2da8c8b was taken through the clock trees, routing,
the ECO stage, fill and GDS (``make finish gds views``, four threads) and
signed off once whole (``signoff run signoff/feldspar_dpd.toml``, 11
minutes). It gave SIGNOFF FAIL with 25 checks passed and four failed:
mutants, ir, drc and record. Each miss is listed in ``signoff/pending``.

Clock trees
-----------

The trees use LVT buffers (BUFx16f at the root, BUFx12 to BUFx4 below)
with clock wires estimated on M5 and a skew bound of 25 ps. Hung on the
leaf net of its read register, an SRAM's 25 fF clock pin slowed that leaf
to a 168 ps edge, and one level up the SRAM clock came 20 to 35 ps late.
Each SRAM clock now has its own BUFx12 two levels above the leaf, which
puts it at 200 to 217 ps against a register mean of 207.5 ps at SS.

======  ======  ============================  =====  ========  ============
Clock   Corner  Insertion min to max (mean)   Skew   Max slew  Port spread
======  ======  ============================  =====  ========  ============
clk     SS      189.4 to 208.4 (195.4)        19.0   53.8      5.6
clk     TT      136.2 to 153.7 (142.7)        17.5   39.0      5.9
clk     FF      106.6 to 123.6 (113.9)        17.0   32.8      6.3
fb_clk  SS      92.8 to 104.4 (97.3)          11.5   42.8      2.0
fb_clk  TT      67.0 to 76.6 (71.0)           9.6    31.0      1.8
fb_clk  FF      52.9 to 61.5 (56.6)           8.6    25.7      1.9
======  ======  ============================  =====  ========  ============

Figures are in ps, from the flow's extraction of the final layout.

Routing and ECO
---------------

Global routing with an adjustment of 0.25 left three M6 edges over
capacity above ``cap_z1``, where the capture write-data nets cross the
macro row to reach both macros of a pair. An adjustment of 0.15 left no
overflow, and detailed routing went from 3,285 violations to none in five
passes. The first sign-off timing subset then failed shift-mode hold at
the reset synchronizers by up to 59 ps at SS, because the flow's
constraints drop hold on the reset pins as asynchronous inputs while the
shift mode times them from the tester. The ECO stage on the routed
database now repairs hold with the shift constraints loaded too, and 6
buffers cleared it.

=================  ==========  ==========  ============  ==========
Stage              Setup SS    Hold SS     Hold FF       Cells
=================  ==========  ==========  ============  ==========
Placement (ideal)  +54.0       +5.7        -             50,832
Clock trees        +14.4       +15.1       +5.1          54,564
Global route       +28.3       +15.1       +3.9          54,564
Final, extracted   +37.2       +23.9       +5.4          55,478
Sign-off, func     +68.3       +23.7       +5.9          55,478
=================  ==========  ==========  ============  ==========

The flow's worst setup path is the reset bypass under its one-period
bound, which only the flow times, so its figures sit below sign-off's.

.. image:: img/route-1.png
   :width: 400

Sign-off report
---------------

::

    PASS  slack        36 of 36 items passed, 130 s
    PASS  clocks       16 of 16 items passed, 311 s
    PASS  crossings    7 of 7 items passed, 84 s
    PASS  gatesim      18 of 18 items passed, 495 s
    PASS  lvs          7 of 7 items passed, 180 s
    FAIL  drc          3 of 4 items passed, 532 s
            fail rule/M4.S.2: 62 of 'Min. horizontal spacing between M4 : 40nm' at (136.01, 5.68) ...
    FAIL  mutants      1 of 2 items passed, 626 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  ir           0 of 2 items passed, 659 s
            fail drop/VDD: 3.926 % (at most 2), 27.5 mV at coef.u_ram (9.475, 5.28)
            fail drop/VSS: 2.1904 % (at most 2), 15.3 mV at coef.u_ram (9.475, 4.896)
    ERROR record       0 of 1 items passed, 0 s
    figures: power_mw=52.671 setup_slack_ns=0.068325 hold_slack_ns=0.005868 cell_area_um2=8517.1

The drop is concentrated at the coefficient memory in the south-west
corner (0.6725 V at its supply pin, against 0.6857 V at the next worst
cell), so the grid reaches that macro through too few vias. The M4
spacing markers lie at the east pin edges of the two mirrored capture
memories, and none at the unmirrored ones. The rtl check rests 70 of its
26,327 compare points, all in the solver's multiplier, on 20,000 random
cycles. The DRC deck ran on 45 of the die's 221 windows. Power and IR
drop rest on the macros' 3 mW each and on typical-only SRAM views, so they
are estimates.
