Spare-cell base, sign-off
=========================

Run spare-2 signed off the spare-cell base at commit 2fa8d5a: ``make
spare`` built the layout on four threads, and ``make signoff-command-spare
SIGNOFF_FLAGS=--record`` ran the sign-off command on eight cores. It took
32 minutes and ended with::

    SIGNOFF PASS feldspar_dpd_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration includes the specification's limits unchanged and holds
the die to 19,191 um2 as a goal. The run wrote its figures to
``runs/signoff.csv``.

What changed from spare-1
-------------------------

The clock tree is built for 48 ps of slew at SS instead of 55 ps (run
spare-1). Synthesis, floorplan, spares and placement are those of run
spare-place-1. The new tree has 678 buffers instead of 636, the tree
stage padded 2,051 scan hops instead of 1,993, and global routing left no
overflow, with its tightest spot at 102% of what detailed routing can
fill over ``cap_y0``'s west edge (92.3, 34.2 to 94.6, 36.5 um) and no part
of the die above 100%. Detailed routing left no violation.

Against release 1.2
-------------------

==================================  ==================  ==================
Figure                              Release 1.2         Base
                                    (compact-2)         (spare-2)
==================================  ==================  ==================
Die (um)                            157.950 x 121.500   the same
Starting utilization                62.2%               62.8%
Final utilization                   67.3%               67.0%
Spares and ties                     none                1,102 and 58
                                                        (148.8 um2)
Cells, final                        58,389              55,895
Padded scan hops                    2,948               2,051
Setup slack, SS, ``func``           +64.9 ps            +61.1 ps
Setup slack, SS, ``shift``          +740.1 ps           +745.3 ps
Setup slack, TT, ``func``           +258.1 ps           +255.5 ps
Setup slack, FF, ``func``           +299.7 ps           +294.3 ps
Hold slack, SS, ``func``            +33.3 ps            +38.9 ps
Hold slack, TT, ``func``            +20.4 ps            +22.1 ps
Hold slack, FF, ``func``            +13.7 ps            +13.5 ps
Hold slack, FF, ``shift``           +11.6 ps            +11.8 ps
Wire length                         268,200 um          291,375 um
Power on the workload, TT           52.69 mW            53.24 mW
Standard cells                      17.76 mW            18.31 mW
(sequential, combinational, clock)  (5.95, 9.41, 2.39)  (6.17, 9.32, 2.83)
Macros                              34.93 mW            34.93 mW
Static IR drop, VDD                 1.35% at ``coef``   1.35% at ``coef``
Static IR drop, VSS                 1.20% at            1.11% at ``coef``
                                    ``cap_y1``
Clock tree buffers                  416                 678
Clock slew, TT (command)            39.6 ps             32.1 ps
Clock slew, TT (``check-clocks``)   45.3 ps             49.3 ps
Port registers from the mean        13.8 ps             10.6 ps
==================================  ==================  ==================

The power grid change shows at the macros. The largest drop at a macro's
supply pins, from the IR analysis's voltage files of the two runs:

==========  ============================  ==========================
Macro       Release 1.2, VDD / VSS (mV)   Base, VDD / VSS (mV)
==========  ============================  ==========================
``coef``    9.43 / 7.74                   9.43 / 7.76
``sums``    7.96 / 7.87                   4.85 / 4.92
``cap_z0``  3.48 / 2.99                   2.79 / 2.88
``cap_y0``  4.45 / 4.11                   2.78 / 2.58
``cap_z1``  4.43 / 4.18                   2.92 / 2.71
``cap_y1``  8.06 / 8.42                   2.68 / 3.01
==========  ============================  ==========================

``cap_y1``, which had no M7 strap over it, falls from 8.4 to 3.0 mV, and
the worst point on both rails is now ``coef``'s supply pin at (10.18, 5.28)
um, which keeps its own grid as released.

The standard cells draw about 0.56 mW more than release 1.2's: 0.44 mW of clock
and 0.22 mW sequential, less 0.09 mW combinational. The tree has 262 more
buffers, and a trial without the scan reorder had the same 636 buffers as
spare-1, so the spare flops' 116 sinks on the islands' fixed places and
the tighter slew are the cause; which share each has was not measured.

Worst paths
-----------

==============================  ==================================================  ========
Check                           Path                                                Slack
==============================  ==================================================  ========
Setup, SS, ``func``             ``u_correlator.g_metric[0].value[1]`` to            +61.1 ps
                                ``u_correlator.corr_lag[1]``
Hold, FF, ``func``              ``u_update_ctrl.g_staging[4].word[24]`` to          +13.5 ps
                                ``word[22]`` (scan input)
Hold, FF, ``shift``             ``rst_n`` to ``u_rst_core.rst_meta``, through the   +11.8 ps
                                synchronizer's bypass
==============================  ==================================================  ========

Layout
------

.. image:: img/spare-2.png
   :width: 400

.. image:: img/spare-2-spares.png
   :width: 400

The first picture is the routed layout. The second highlights the 58
islands and the revision row among the other cells: islands on the grid
over the core, in both capture channels and in the FIFO's room, with the
four ``fb_clk`` islands west of that column.

Own checks
----------

On the same layout: ``check-targets-spare`` passed 26 of 26 (start
62.8%, final 67.0%, die 1.3000:1, SLVT 4.3% of 55,895 standard cells, 16
chains holding all 8,743 scan flops, spare flops included),
``check-clocks-spare`` passed 21 of 21 at every corner and mode (worst
tree pin 58.5 ps at SS, 49.3 ps at TT and 46.0 ps at FF, port registers
within 8.9 ps of the mean, hold at FF +14.2 ps in ``func`` and +11.6 ps
in ``shift`` on its own extraction, over the 10 ps aim),
``check-spares`` passed 38 of 38 (22.2 um to the farthest gate kind, 21.4
and 17.5 um to spare flops on ``clk`` and ``fb_clk``, every unit of 100
registers holding 2 to 15 islands), ``check-eco-spare`` found no banned
cell among 112,430 components, ``check-handoff-spare`` passed 298 of 298
against release 1.2's hand-off (the same ports, edges, pin order, pin
shapes and SIZE), ``revision-metal`` proved the final netlist with bit 3
moved to its other tie equal to the RTL with revision 0x09, and the scan
shift through all 16 chains in the reordered listing, the four-state
check (340 checks) and equivalence of the final netlist to the RTL with
the revision patch passed. Every layout stage found all 1,160 spares and
ties and the 16 revision ties in place.

The faults of the new checks were run on the same layout and each was
caught: ``check-spares-fault`` (islands west of 60 um removed, 80 items
failed), ``spare-stage-fault`` (a spare moved by one site and a revision
tie removed, 3 faults), ``check-clocks-spare-fault`` (a hold aim of 50 ps,
failed in both modes) and ``revision-metal-fault``. The last compares the
moved netlist with the RTL of revision 0x01 and must not pass; the proof
ended undecided (exit 2), which the check counts as a failure, and named
no differing output, since the bit shows only after a register read. The
derivative's faults of the shared checks (banned cells, equivalence,
hand-off, floorplan) ran on the base too and were caught.

Not run here: the DRC deck's other 166 windows (it ran on 42 of the die's
208), the checks inside the SRAMs, which are black boxes, and any ATPG, so
the spares' cost in fault coverage is the plan's estimate.
