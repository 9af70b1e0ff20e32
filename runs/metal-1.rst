Metal-only ECO, sign-off
========================

Run metal-1 signed off the metal-only ECO at commit c52544d: ``make
metal`` ran the ECO script on the spare-cell base's final database, and
``make signoff-command-metal SIGNOFF_FLAGS=--record`` ran the sign-off
command on eight cores. The command took 32 minutes and ended with::

    SIGNOFF PASS feldspar_dpd_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The configuration includes the specification's limits unchanged, holds the
die to 19,191 um2, and holds cells added, removed, resized and moved to 0
and nets routed again to 20 as goals. The run wrote its figures to
``runs/signoff.csv``.

The change
----------

The ECO script (``eco/metal.tcl``) checked that the start is the base as
the change was worked on, connected 13 pins, made 3 nets and routed the 12
nets whose pins changed, in 3 seconds on four threads::

    metal: start build/spare/final/feldspar_dpd.odb is the base, 3 spares free
    metal: 13 pins connected, 3 new nets: u_stream_rx.reply_wait_idle u_stream_rx.reply_reread u_stream_rx.read_request
    route: 12 nets with changed pins: _000432_ _008581_ _011472_ _011889_ _012069_ _012076_ _013030_ _013031_ spare_c16_low u_stream_rx.read_request u_stream_rx.reply_reread u_stream_rx.reply_wait_idle
    global route: no overflow
    router: no violations in build/metal/final/reports/drc_check.rpt
    metal: 112430 cells as the start had them, 13 connections in place, revision 0x02

==================================  ======================================
Item                                Result
==================================  ======================================
Spares used                         ``spare_c16_2`` (NOR2x1),
                                    ``spare_c16_4`` (AND2x2),
                                    ``spare_c16_5`` (OR2x2)
Revision ties moved                 bits 0 and 1 (0x01 to 0x02)
Cells added, removed, resized,      0, 0, 0, 0 (sign-off's ``frozen``)
moved
Nets with changed pins, routed      12 (sign-off counts 10 routed again:
again                               the two unused tie nets have no wire)
Other nets whose wiring changed     0 (``metal-wires``)
Special nets changed                0
Router markers                      0
Masks changed                       6: V1, M2, V2, M3, V3, M4
                                    (``metal-masks``)
==================================  ======================================

The layer comparison of the two GDS files (``eco/mask_diff.py``, 41 s)::

    V1            21/0   shapes   1746074/1746076 xor      0.0104 um2 in      32 polygons, 0 texts differ
    M2            20/0   shapes     743668/743720 xor      0.3692 um2 in      44 polygons, 0 texts differ
    V2            25/0   shapes     295627/295657 xor      0.0214 um2 in      66 polygons, 0 texts differ
    M3            30/0   shapes     533898/533979 xor      0.9207 um2 in      48 polygons, 0 texts differ
    V3            35/0   shapes     111127/111151 xor      0.0121 um2 in      28 polygons, 0 texts differ
    M4            40/0   shapes     194901/194938 xor      0.5508 um2 in      14 polygons, 0 texts differ
    masks changed: 6 (V1 M2 V2 M3 V3 M4)

The same comparison of the base with itself lists no mask.

Three forms of the change
-------------------------

Before this run, three forms of the change were tried on the base's
database, each judged by sign-off's ``equiv`` and ``frozen`` alone:

1. The OR2 after the REG_READ decode's AND5, with a NAND2 and a NOR2 on
   ``~rx_stat_head[30]``, ``~in_ready`` and ``~reply_wait``. ``frozen``
   failed on V4 and M5: the net of ``in_ready``, which runs 32 um from the
   input flops, was routed again in full and lost an M5 jog, and the router
   moved one neighbour's M5 wire. ``equiv`` found 20 data bits of the
   status register whose next state differs, because synthesis had left
   the command bits that a REG_READ holds at zero out of their selects.
2. The OR2 on the AND5's first input, so that the new term carries the
   command's operation and address, with an INV, a NOR2 and no beat term.
   ``frozen`` passed (M1 to M4 only), and ``equiv`` found 39 bits of the
   head and data that differ in states where a beat is decoded.
3. As 2, with the decoder's ``beat`` net (local, on M1 to M3) in place of
   the INV: ``equiv`` and ``frozen`` passed. This is the change of the run.

Timing before and after
-----------------------

The project's timing of the base and of the result on extracted wires with
the raised rules (``make metal-before metal-after``), worst slack in ps:

======  ======  =============  =============  ============  ============
Corner  Mode    Setup before   Setup after    Hold before   Hold after
======  ======  =============  =============  ============  ============
SS      func    +52.0          +52.0          +40.4         +40.4
SS      shift   +735.4         +735.4         +29.1         +29.1
TT      func    +236.1         +236.1         +23.1         +23.1
TT      shift   +824.4         +824.4         +21.8         +21.8
FF      func    +276.6         +276.6         +14.2         +14.2
FF      shift   +870.0         +870.0         +11.4         +11.4
======  ======  =============  =============  ============  ============

No end fails before or after, and no slew, capacitance or fanout limit is
broken. The worst paths through the three spares:

==========  =======================================================  ========
Check       Path                                                     Slack
==========  =======================================================  ========
Setup, SS   ``in_valid`` through ``beat``, the NOR2, the AND2, the   +151.4 ps
            OR2 and the decode to the status clock gate's enable
Hold, SS    ``rx_stat_head[30]`` through the AND2 and the OR2 to     +206.6 ps
            ``rx_stat_data[23]``
Setup, FF   as at SS                                                 +528.2 ps
Hold, FF    as at SS                                                 +101.6 ps
==========  =======================================================  ========

Sign-off's figures equal the base's (run spare-2) but for hold in
``shift``:

==================================  ==================  ==================
Figure                              Base (spare-2)      Metal-only ECO
                                                        (metal-1)
==================================  ==================  ==================
Setup slack, SS, ``func``           +61.1 ps            +61.1 ps
Setup slack, SS, ``shift``          +745.3 ps           +745.3 ps
Setup slack, TT, ``func``           +255.5 ps           +255.5 ps
Setup slack, FF, ``func``           +294.3 ps           +294.6 ps
Hold slack, FF, ``func``            +13.5 ps            +13.5 ps
Hold slack, FF, ``shift``           +11.8 ps            +11.5 ps
Power on the workload, TT           53.24 mW            53.24 mW
Static IR drop                      1.35% at ``coef``   1.35% at ``coef``
Clock slew, TT                      32.1 ps             32.1 ps
Port registers from the mean        10.6 ps             10.7 ps
Wire length                         291,375 um          291,440 um
Coverage, lines and branches        98.3%, 98.2%        98.3%, 98.2%
Mutants, all and control            93%, 80%            90%, 80%
==================================  ==================  ==================

The worst hold path in ``shift`` at FF is the same in both runs:
``rst_n`` through its port buffer and an inverter into
``u_rst_core.rst_meta``, whose cells, wires and capture clock (133.16 ps)
are unchanged. The 0.3 ps comes from the port budget's reference. The
shift constraints time ``rst_n`` from the clock pin whose mid arrival is
nearest the mean over the 8,414 register clock pins. The new wires add up
to 0.017 fF of coupling to 18 clock nets, which makes 727 sinks 1 to 51 fs
later and moves the mean from 127.56977 to 127.57021 ps. The nearest pin
then changes from ``u_correlator.sums_wdata[24]`` to
``u_ldl_solver.u_sequencer.out_count[2]``, whose early arrival is 0.29 ps
earlier (118.221 against 118.507 ps), and that launches the hold check
0.29 ps sooner. The FF ``func`` setup figure moves by the same change of
reference. Both layouts timed against each pin give the same slack
(11.81 ps against the first, 11.52 ps against the second). Why the
project's own timing reads +11.4 ps both before and after was not
traced. This was found after the run, from sign-off's timing reports
and extracted wires of spare-2 and metal-1, and is design review finding
RV-23.

Layout
------

.. image:: img/metal-1-spares.png
   :width: 400

The picture shows the three used spares of island ``spare_c16``
highlighted among the decoder's cells (35.0 to 46.3 by 55.5 to 65.8 um).

.. image:: img/metal-1-zoom.png
   :width: 400

The close-up (``make metal-zoom``, written after the run for review
finding RV-22) holds the three spares and every wire of the twelve nets,
22.9 to 46.9 by 51.8 to 74.0 um: the spares in magenta, the seven logic
nets in yellow and the tie nets in green. Below it, a strip of the spare
row at three times the scale (38.8 to 42.5 by 59.9 to 61.4 um). Two of the
twelve nets keep one pin and no wire, so nothing is drawn for them.

Own checks
----------

On the same layout: ``check-targets-metal`` passed 26 of 26,
``check-clocks-metal`` 21 of 21 at every corner and mode (worst tree pin
49.3 ps at TT, port registers within 8.9 ps of the mean, hold at FF +14.2
ps in ``func`` and +11.7 ps in ``shift``, over the 10 ps aim),
``check-spares-metal`` 38 of 38 with the used spares left out (worst
distance 22.2 um, OR2 21.8 um and AND2 21.7 um, second nearest 28.8 and
28.9 um), ``check-eco-metal`` found no banned cell, ``check-handoff-metal``
passed 298 of 298 against release 1.3's hand-off (the same ports, edges,
pin order, pin shapes and size), ``revision-read-metal`` read ID
0xFD500002 in a gate simulation of the final netlist, and the scan shift
through all 16 chains (16 of 16), the four-state check (340 of 340),
``metal-wires`` and ``metal-masks`` passed. The equivalence checker proved the final
netlist equal to the changed RTL in 12 s (``equiv-metal-final``).

The faults of the level's checks were run and each was caught:
``metal-wires-fault`` (one wire of an untouched net moved), ``metal-masks-fault``
(an Active box added; the base against itself lists none),
``equiv-metal-final-fault`` (an inverter made a buffer, named at
``m_axis_tdata[0]``) and ``metal-bench-fault`` (``state_wait`` on the
base's RTL fails first on the stale STATE). Against the base's RTL the
proof of the final netlist ends undecided (exit 2) and names no difference,
so the bench fault covers that direction.

What was not run or is weak
---------------------------

- ``state_wait`` does not drive waits behind a REVERT or a COEF_READ, a
  STATE change from ``fb_live`` or ``dropped`` inside a wait, an
  ALIGN_RESULT or another UPDATE_FAIL reason ending inside a wait, or the
  phase steps from 2 to 5 inside a wait. UPDATE_DONE cannot be raised
  inside a wait.
- The mutant draw put no mutant in the new term.
