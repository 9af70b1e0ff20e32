Compact derivative, sign-off
============================

Run compact-2 signed off the compact derivative at commit ec76cf6: ``make
compact`` built the layout on four threads, and ``make
signoff-command-compact SIGNOFF_FLAGS=--record`` ran the sign-off command
on eight cores, the bound that the memory available at its start gave. It
took 30 minutes and ended with::

    SIGNOFF PASS feldspar_dpd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The configuration includes the specification's limits unchanged and holds
the die to 19,191 um2 as a goal. The run wrote its figures to
``runs/signoff.csv``.

What changed from compact-1
---------------------------

The routed repair's hold margin is 14 ps in the derivative instead of 2 ps
(commit d5413db, see run compact-1). Placement, the clock trees and
global routing are those of run compact-place-1.

==============================  ==============  ==============
Figure                          compact-1       compact-2
==============================  ==============  ==============
Setup slack, SS, ``func``       +64.9 ps        +64.9 ps
Hold slack, FF, ``func``        +9.1 ps         +13.7 ps
Hold slack, FF, ``shift``       +9.1 ps         +11.6 ps
Flow's worst hold, FF           +10.1 ps        +14.2 ps
Cells added or resized by the   (not kept)      1,403
routed repair
==============================  ==============  ==============

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (the functional ECO,
commit 941d61e), whose sign-off figures equal run eco2-1's.

==================================  ==================  ==================
Figure                              Release 1.1         Compact derivative
==================================  ==================  ==================
Die (um)                            166.374 x 127.980   157.950 x 121.500
Die area                            21,292.5 um2        19,190.9 um2
Core (um)                           160.650 x 123.660   152.226 x 117.180
Starting utilization                56.0%               62.2%
Final utilization                   59.6%               67.3%
Cells, final                        55,243              58,389
Setup slack, SS, ``func``           +49.7 ps            +64.9 ps
Setup slack, SS, ``shift``          +756.2 ps           +740.1 ps
Setup slack, TT, ``func``           +258.1 ps           +258.1 ps
Setup slack, FF, ``func``           +303.5 ps           +299.7 ps
Hold slack, SS, ``func``            +22.3 ps            +33.3 ps
Hold slack, TT, ``func``            +12.5 ps            +20.4 ps
Hold slack, FF, ``func``            +6.6 ps             +13.7 ps
Hold slack, FF, ``shift``           +6.6 ps             +11.6 ps
Wire length                         274,141 um          268,200 um
Global-route overflow               0                   0
Power on the workload, TT           53.19 mW            52.69 mW
Standard cells                      18.26 mW            17.76 mW
(sequential, combinational, clock)  (5.97, 9.48, 2.81)  (5.95, 9.41, 2.39)
Macros                              34.93 mW            34.93 mW
Static IR drop                      1.35%               1.35%
Clock slew, TT                      35.3 ps             39.6 ps
Port registers from the mean        7.4 ps              13.8 ps
==================================  ==================  ==================

Sign-off adds the specification's 3 mW a macro to the SRAM views' own power
for the workload, so the macros' share is the same in both, and both rest
on typical-only views. The worst IR drop is 1.35% (9.43 mV on VDD, 8.42 mV
on VSS), under the specification's 2%, at the same point as in release
1.1: ``coef``'s supply pin at (10.18, 5.28) um, in the south-west corner,
which keeps its macro and straps.

Worst paths
-----------

==============================  ==================================================  ========
Check                           Path                                                Slack
==============================  ==================================================  ========
Setup, SS, ``func``             ``u_ldl_solver.u_engine.mul_d[10]`` to              +64.9 ps
                                ``u_multiplier.part_high[35]``, 1,100.6 ps of
                                arrival in 31 stages
Setup, SS, ``shift``            ``u_fb_capture.u_fifo.g_entry[0].word[17]`` to      +740.1 ps
                                ``rd_data[17]``
Hold, FF, ``func``              ``u_fb_capture.y_high[24]`` to the input of         +13.7 ps
                                ``cap_y1.u_ram``
Hold, FF, ``shift``             ``fb_rst_n`` to ``u_fb_rst_fb.rst_meta``, through   +11.6 ps
                                the synchronizer's bypass and its hold buffers
==============================  ==================================================  ========

The next hold endpoints at FF in ``func`` are scan hops padded to 15 ps in
the tree stage, at +13.9 to +14.4 ps::

    +13.7  u_fb_capture.y_high[24]              to cap_y1.u_ram
    +13.9  u_correlator.u_basis.z_s2[6]         to z_s2[21] (scan input)
    +13.9  u_fb_capture.u_fifo.rd_data[25]      to rd_data[32] (scan input)
    +14.0  u_correlator.u_basis.y_s3[20]        to y_s1[13] (scan input)
    +14.0  u_correlator.u_basis.z_s3[10]        to z_now[1] (scan input)
    +14.4  u_fb_capture.u_fifo.g_entry[1].word[6]  to word[18] (scan input)

Release 1.0's worst hold at FF, +6.5 ps on direct scan hops, is so raised
to +13.7 ps at the derivative's worst endpoint, which is no longer a scan
hop.

Layout
------

.. image:: img/compact-2.png
   :width: 400

The routed layout keeps the floorplan of the plan: the macro row on the
south edge, the ``fb_`` pins under the FIFO's room, the transmit pins
spread over the north halves of the west and east edges, and the scan and
control pins across the north edge.

Own checks
----------

On the same layout: ``check-targets-compact`` passed 26 of 26 (start
62.2%, final 67.4% by its own count, die 1.3000:1, SLVT 4.1% of 58,078
standard cells, 16 chains holding all 8,627 scan flops), ``check-clocks-compact``
passed 19 of 19 at every corner and mode (clock slew 45.3 ps at TT by its
own measure, port registers within 13.7 ps of the mean at SS),
``check-eco-compact`` found no banned cell among 113,998 components,
``check-handoff-compact`` passed 295 of 295 against release 1.1's hand-off
(the same ports, edges, pin order and layers), and the scan shift, the
four-state check and equivalence of the final netlist to the patched RTL
passed.

Not run here: the DRC deck's other 166 windows (it ran on 42 of the die's
208), and the checks inside the SRAMs, which are black boxes.
