Spare-cell base, placement and global route
===========================================

The spare-cell base was synthesized and laid out at commit 8205ea6 with
``make spare`` (four threads), after the review of the plan's section
ECO-ready base (CR-15 to CR-29) was entered, and its placement and global
route were judged before its sign-off run. Synthesis reads release 1.1's
patched RTL with the revision patch, and the kit update's copy of the kit.
The layout runs the derivative's scripts with ``flow/spare.tcl``.

Synthesis and outline
---------------------

Synthesis gave 48,006 cells and 8,627 registers, with no banned cell, and
kept all 16 revision ties. The floorplan placed 58 islands, 54 on ``clk``
and 4 on ``fb_clk``, with 1,102 spares and 58 ties (148.8 um2), and the
revision ties in one row at 34.5, 53.0 um::

    spares: 54 islands on clk and 4 on fb_clk, of 3 rows, 1160 cells, 148.8 um2
    spares: 16 revision ties at 34.500 53.000

The outline is release 1.2's, 157.950 x 121.500 um. ``make
spare-check-floorplan`` passed 25 of 25, with ``start 62.8% (7950.1 um2 of
cells, 3257.9 um2 of macros)``. Every stage's check found every spare and
tie in place (``spares: 1160 spares and 16 revision ties in place at stage
final, as listed``).

Placement
---------

==================================  ==================  ==========
Figure                              Release 1.2         Base
                                    (compact-place-1)
==================================  ==================  ==========
Start                               62.2%               62.8%
Utilization as placed               64%                 65%
Worst setup slack, SS               +14.5 ps            +41.8 ps
Total negative slack                0                   0
Worst hold slack, SS, ideal clocks  +2.7 ps             +3.4 ps
==================================  ==================  ==========

The worst unit is the correlator (+41.8 ps into
``u_correlator.corr_lag[1]``), then the convolver (+50.3 ps) and the
solver (+62.5 ps). The spare islands are fixed before placement and take
no part in any timing path.

Scan chains and the reorder
---------------------------

Stitching put 8,414 flops on ``clk`` in 15 chains of 560 or 561 and 329 on
``fb_clk`` in chain 15; no chain ends on a spare flop or a synchronizer's
first stage. After the tree, the reorder restitched each chain by clock
leaf and removed 6 buffers that drove only old scan inputs. The tree
stage then padded 1,993 scan inputs (``scan hold: round 2, 0 scan inputs
under 15 ps``).

A trial of the same commit with the reorder turned off (a settings file
that set ``scan_reorder`` to 0, run into a scratch folder and not kept)
gave the comparison in the plan:

==========================================  ============  ============
Tree stage                                  Stripe order  Leaf order
==========================================  ============  ============
Padded scan hops                            3,192         1,993
The tree stage's other hold buffers         2,968         868
Final design area                           12,183 um2    11,958 um2
==========================================  ============  ============

The study of release 1.2's placement, which the plan quotes, replayed that
tree stage up to the padding in a scratch folder and timed every scan
input at SS and FF: 2,948 padded hops in stripe order and 1,432 in leaf
order, 847 hops between leaves after the reorder, and 3.3% more global
route wire (381,622 against 369,294 um) with no overflow. Its detailed
routing, extraction and sign-off were not run; those of the base are run
spare-1.

Global route
------------

Global routing on the tree stage's database left no overflow on any layer.

=====  ========  ========  ========
Layer  Resource  Demand    Usage
=====  ========  ========  ========
M2     418,676   59,412    14.2%
M3     571,067   136,218   23.9%
M4     436,319   121,969   28.0%
M5     453,500   53,853    11.9%
M6     332,086   82,053    24.7%
M7     376,285   55,231    14.7%
=====  ========  ========  ========

The tightest spot is at (84.4, 5.7) to (86.6, 8.0) um, in the channel
between ``cap_z0`` and ``cap_y0`` just south of its island: 97% of what
detailed routing can fill, with no part of the die above 100% (release
1.2: 101% over ``cap_z1``). The M7 resource fell by 1.3% against release
1.2 because the macros' own M7 pairs take tracks over the macros. Timing
on the global routes was +20.3 ps of setup at SS and +3.5 ps of hold at
FF, before the routed repair.

.. image:: img/spare-place-1.png
   :width: 400

The picture shows the placed cells filling the core down to the macro row,
the FIFO between ``sums`` and ``cap_z0``, and the channels' mouths kept
free. The islands show as short rows on the grid, in the channels too.

Distances
---------

``make check-spares`` on this layout passed 38 of 38: the worst register is
21.4 to 22.2 um from the nearest spare gate of each kind, 21.4 um from a
spare flop on ``clk`` and 17.5 um from one on ``fb_clk``, under the plan's
25 um, and every unit of 100 registers or more holds islands (2 in
``u_stream_tx`` to 15 in ``u_correlator``). Of the ``fb_clk`` registers,
314 of 321 lie south of 30 um and the seven reset synchronizer flops at
57 to 65 um.

Not judged here: timing after detailed routing and extraction, power and
IR drop, which run spare-1 records.
