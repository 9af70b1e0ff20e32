Compact derivative, placement and global route
==============================================

The compact derivative was synthesized and placed at commit dee5325 with
``make compact`` (four threads), and its placement and global route were
judged before its sign-off run. Synthesis reads the patched RTL of release
1.1 and the kit update's copy of the kit, and the layout runs the released
scripts with ``flow/compact.tcl``.

Synthesis and outline
---------------------

Synthesis gave 48,875 cells and 8,627 registers (48,869 standard cells with
the wrappers' macros aside, SLVT 4.8%), with no banned cell. Its scan
netlist holds 7,842.5 um2 of standard cells, which with the 3,257.9 um2 of
macros sets the core of 152.226 x 117.180 um at a start of 62.2%
(``make compact-check-floorplan``: ``start 62.2% (7842.5 um2 of cells,
3257.9 um2 of macros, 48875 instances)``). The die is 157.950 x 121.500 um,
exactly 1.3:1, 19,191 um2.

A first placement with the same settings, run while the plan was written
and before its review was entered, reached -7.0 ps at SS on one path
(``bas_terms`` to a convolver multiplier's sum), and its full layout let the
pin placer choose the order along each edge, which ``check-handoff-compact``
rejected (136 pins out of release 1.1's order). The pins are now placed in
release 1.1's order, spread evenly over each edge's room, and this record
is of that layout.

Placement
---------

==================================  ================  ================
Figure                              Release 1.0       Derivative
                                    (place-1)
==================================  ================  ================
Core (um)                           160.65 x 123.66   152.23 x 117.18
Start                               56.0%             62.2%
Standard cells as placed            50,832            50,857
Utilization as placed               57%               64%
Worst setup slack, SS               +54.0 ps          +14.5 ps
Total negative slack                0                 0
Worst hold slack, SS, ideal clocks  +5.7 ps           +2.7 ps
==================================  ================  ================

The placed timing is at SS on the kit copy's Liberty and raised wire
capacitance, with scan flops, clock gates, the derate and the setup
uncertainty in, and ideal clocks. It is within 5% of the period. The worst
unit is the correlator (+14.5 ps, 21 levels, into
``u_correlator.g_lane[0].u_lane.im_sum[13]``), then the convolver (+40.9
ps) and the solver (+44.1 ps). The tree stage's repair then has its 40 ps
margin to work towards.

Global route
------------

Global routing on the tree stage's database left no overflow on any layer.

=====  ========  ========  ========
Layer  Resource  Demand    Usage
=====  ========  ========  ========
M2     424,329   57,349    13.5%
M3     571,067   126,635   22.2%
M4     436,319   118,374   27.1%
M5     453,500   44,350    9.8%
M6     332,086   81,419    24.5%
M7     381,168   41,449    10.9%
=====  ========  ========  ========

The router's congestion summary names the tightest spot at (119.7, 3.4) to
(122.0, 5.7) um, over ``cap_z1``, where only M5 to M7 are free: 101% of
what detailed routing can fill, with 0.1% of the die above 100%. Release
1.0's tightest spot was 91%. The spot is where the capture row's write data
cross the macro to ``cap_z1``'s pins, as in release 1.0. Timing on the
global routes was +27.8 ps of setup at SS and +5.3 ps of hold at FF.

.. image:: img/compact-place-1.png
   :width: 400

The picture shows the placed cells filling the core down to the macro row,
the FIFO between ``sums`` and ``cap_z0`` with the ``fb_`` pins under it,
and the channels' mouths kept free. No region is empty or overfilled.

Scan hops
---------

The tree stage padded 2,948 scan inputs whose hold slack was under 15 ps at
SS or FF, with one BUFx2 each, in one round (``scan hold: round 2, 0 scan
inputs under 15 ps``). That is a third of the 8,627 scan flops, and the
tree stage ends at 67% utilization.

Not judged here: timing after detailed routing and extraction, which run
compact-1 records.
