Kit update ECO, run kit-update-1
================================

Run kit-update-1 is ``make kit-update`` on the first closure's final
database (the layout of signoff-5), with the kit copy that ``make kit``
writes, followed by the whole sign-off with the ECO's configuration. Both
ran inside ``make signoff SIGNOFF_FLAGS=--record`` at commit dc30bda. The ECO
takes 102 s from an empty folder. The whole sign-off of
``feldspar_dpd_eco`` gave SIGNOFF PASS with 29 checks in 16 minutes, and
its figures were written to ``runs/signoff.csv`` under their own name. The
project's own checks passed on the result: the scan shift through all 16
chains, the four-state reset check on the final netlist, equivalence of the
final netlist to the RTL, the clock trees at every corner and mode (19
passed), the targets (26 passed), ``check-eco`` (5 passed),
``check-handoff`` against the original's views (298 passed) and
``check-kit-rc``.

Banned instances
----------------

The start database holds six banned instances, all AOI cells with three
transistors in series in the pull-up network. It holds no SLVT sequential
cell, so the swap step changed nothing. The swap of a banned sequential cell
to its LVT twin has therefore never met an instance, and that path of the
step is unexercised on this design.

===============  =========================  =========================  =========================
Instance         Cell                       AND-OR stage               NOR2
===============  =========================  =========================  =========================
``_067734_``     ``AOI211x1_ASAP7_75t_R``   ``AO21x1_ASAP7_75t_R``     ``NOR2x1_ASAP7_75t_R``
``_077496_``     ``AOI211x1_ASAP7_75t_R``   ``AO21x1_ASAP7_75t_R``     ``NOR2x1_ASAP7_75t_R``
``_082479_``     ``AOI211x1_ASAP7_75t_SL``  ``AO21x1_ASAP7_75t_SL``    ``NOR2x1_ASAP7_75t_SL``
``_068042_``     ``AOI221x1_ASAP7_75t_SL``  ``AO22x1_ASAP7_75t_SL``    ``NOR2x1_ASAP7_75t_SL``
``remap3027``    ``AOI221x1_ASAP7_75t_R``   ``AO22x1_ASAP7_75t_R``     ``NOR2x1_ASAP7_75t_R``
``remap3073``    ``AOI221x1_ASAP7_75t_R``   ``AO22x1_ASAP7_75t_R``     ``NOR2x1_ASAP7_75t_R``
===============  =========================  =========================  =========================

Each pair gave the banned cell's logic on all 16 or 32 input values of the
replacement step's check.

Changed instances
-----------------

The counts compare the start and final DEF components by name, master and
place, with fill left out. The frozen column is the sign-off check's own
count on the same DEF.

=====================================  ===========  ========
Kind                                   kit-update   frozen
=====================================  ===========  ========
Banned sequential cells swapped        0
Banned AOI and OAI cells replaced      6
Cells added to replace them            12           12
Resized                                0            0
Buffers added                          0
Buffers and other cells removed        0            0
Moved                                  0            0
Nets routed again                      38           36
Router markers after fill              0
=====================================  ===========  ========

The repair found nothing to do. ``repair_design`` found no slew or load
violation, no end was under the setup margin of 10 ps at SS, none under the
hold margin of 5 ps at FF, and the reset synchronizers had at least 13.5 ps
of hold in scan shift, above the 10 ps target.

Timing before and after
-----------------------

Worst slack and TNS in ps, from the ECO's own timing runs on extracted wires
with the raised rules, one session for each corner and mode. No end failed
in any run, before or after, so TNS is 0 ps at every corner and mode.

======  ======  ==============  =============  =============  ============
Corner  Mode    Setup before    Setup after    Hold before    Hold after
======  ======  ==============  =============  =============  ============
SS      func    +34.0           +33.9          +22.0          +22.0
SS      shift   +745.1          +745.1         +22.0          +22.0
TT      func    +239.4          +239.4         +13.3          +13.3
TT      shift   +830.7          +830.7         +13.3          +13.3
FF      func    +288.6          +288.6         +7.1           +7.1
FF      shift   +876.9          +876.9         +7.1           +7.1
======  ======  ==============  =============  =============  ============

The before figures leave out the paths through the six banned instances,
because the kit copy has no timing view of them. After the replacement
those paths have at least 174 ps of setup slack at SS. Under the installed
kit the same start database gave +45.5 ps of setup at SS and +7.1 ps of
hold at FF in ``func``, so the raised capacitance cost 11.5 ps of setup and
no hold.

Sign-off under the raised capacitance
-------------------------------------

::

    PASS  slack        36 of 36 items passed, 119 s
    PASS  corners      17 of 17 items passed, 119 s
    PASS  frozen       9 of 9 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  bench        14 of 14 items passed, 576 s
    PASS  drc          3 of 3 items passed, 595 s
    PASS  gatesim      20 of 20 items passed, 733 s
    PASS  mutants      2 of 2 items passed, 798 s
    PASS  ir           2 of 2 items passed, 925 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feldspar_dpd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 12 cells added, none removed, resized or moved, and
36 nets routed again, within the ECO's goals (550, 550, 1,100, 2,750 and
2,750). The six banned instances are not in the frozen start, since the kit
copy's LEF cannot read them, so they are not counted as removed.

======================================  ===========  ============
Sign-off figure                         signoff-5    kit-update-1
======================================  ===========  ============
Setup slack, SS, func                   +59.9 ps     +49.5 ps
Setup slack, SS, shift                  +758.5 ps    +756.2 ps
Hold slack, FF, func and shift          +6.5 ps      +6.6 ps
Clock pin slew, TT                      34.9 ps      35.3 ps
Port registers from the mean            6.7 ps       7.3 ps
Wire capacitance, SS                    41.2 pF      44.5 pF
IR drop, worst rail                     1.35%        1.35%
Power, workload                         53.0 mW      53.2 mW
Placed cells                            55,216       55,222
DRC markers beyond the stock classes    0            0
======================================  ===========  ============

The sign-off's wire capacitance rose by 8.1%, between the two layer
groups' factors, and the raised capacitance took 10.4 ps of setup at SS.

Worst paths after
-----------------

Setup at SS, ``func``: ``u_stream_rx.in_ready`` to
``u_stream_rx.rx_stat_data[8]``, +49.5 ps, 876.5 ps of data path in 24
stages (the flop's QN 76.8 ps, AND2 63.4 ps, OA331 56.4 ps), the same path
as in the first closure, 9.7 ps slower. The ECO's own timing gives the path
+33.9 ps, and sign-off reads setup about 15 ps better than that extraction.

Setup at SS, ``shift``: ``u_fb_capture.u_fifo.g_entry[0].word[12]`` to
``rd_data[12]``, +756.2 ps against the 10 ns shift period.

Hold at FF, both modes: ``u_basis_gen.g_delay[2].line_x[88]`` to the scan
input of ``g_delay[3].line_x[88]``, +6.6 ps, the flop's own 30.7 ps and no
cell between. The ten worst hold endpoints at FF are the same in both
modes, and all are direct scan hops::

    +6.6  u_basis_gen.g_delay[3].line_x[88]        from u_basis_gen.g_delay[2].line_x[88]
    +6.6  u_basis_gen.g_delay[3].line_x[94]        from u_basis_gen.g_delay[2].line_x[94]
    +6.6  u_basis_gen.g_delay[3].line_x[95]        from u_basis_gen.g_delay[2].line_x[95]
    +6.7  u_basis_gen.g_delay[3].line_x[84]        from u_basis_gen.g_delay[2].line_x[84]
    +6.7  u_update_ctrl.g_staging[3].word[8]       from u_update_ctrl.g_staging[2].word[8]
    +6.8  u_fb_capture.u_fifo.g_entry[1].word[28]  from u_fb_capture.u_fifo.g_entry[2].word[28]
    +6.9  u_fb_capture.u_fifo.g_entry[4].word[9]   from u_fb_capture.u_fifo.g_entry[5].word[9]
    +7.1  u_fb_capture.u_fifo.g_entry[4].word[32]  from u_fb_capture.u_fifo.g_entry[0].word[32]
    +7.1  u_fb_capture.u_fifo.g_entry[2].word[15]  from u_fb_capture.u_fifo.g_entry[7].word[23]
    +7.1  u_fb_capture.u_fifo.g_entry[6].word[26]  from u_fb_capture.u_fifo.g_entry[7].word[32]

The raised capacitance made hold 0.1 ps better. As in the first closure, a
hold margin of its own for the SI endpoints would be the next step, and the
ECO's repair would take it if the margin were set (it pads only ends under
its 5 ps margin at FF, and none was).

.. image:: img/kit-update-1.png
   :width: 400

What failed on the way
----------------------

- The first hold repair, with a margin of 5 ps at FF, put in 645 buffers
  and raised the worst hold from 7.1 to 9.2 ps, although no end was under
  the margin. The repair pads ends that meet the margin narrowly unless it
  is given ``-hold_missed_only``. With that option it adds none.
- The first replacement named the net between the two new cells like the
  AND-OR cell, and sign-off's netlist reader stopped on the clash. The net
  now ends in ``_kit_ao_y``.
- The first fault run of the replacement's logic check failed for the wrong
  reason (an unset pin), so the check now takes its inputs from the banned
  cell's own pins. The fault run then fails with ``AO21x1_ASAP7_75t_R and
  NOR2x1_ASAP7_75t_R differ from AOI211 at A1 0 A2 0 B 0 C 1``.
- Sign-off's equivalence check first could not run with the ECO's
  configuration, because the first synthesis holds AOI211 and AOI221 cells
  of which the kit copy has no Liberty view. ``make kit-update-synth`` now
  rebuilds those four instances of the first synthesis by the same recipes,
  and sign-off compares the result with that netlist.
- The [frozen] start could not be the first closure's final DEF as it is,
  because sign-off reads it with the kit copy's LEF, which lacks the banned
  cells. ``make eco-frozen-start`` writes a copy without the six banned
  instances and their pins on nets.
- In ``make signoff``, the fault run of the clock check no longer failed:
  twelve times the capacitance of one port register's leaf clock net now
  moved that register only within the 30 ps limit on the 1.3:1 die. The
  fault now takes thirty times, and fails on the port register (36.0 ps
  from the mean) and on the tree pins' slew (94.2 ps). The other fault runs
  (targets, ECO targets, hand-off, capacitance, replacement logic) passed.

What was not run
----------------

The swap step met no instance, so its swap has not run on a real cell, and
the repair made no change, so its margins were not exercised. The guards
that stop the route step on a changed clock net and the replace step on a
family without a recipe or a banned instance left have no fault run. The
DRC deck ran on 45 of the die's 221 windows.
