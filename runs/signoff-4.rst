Die widened to 1.3:1, sign-off passes
=====================================

A review of the signed-off layout found that the die, the footprint that
integration places, was 164.970 x 127.980 um (1.289:1), and that only the
core was 1.3:1. The core stays at 160.650 x 123.660 um. The west and east
die margins grow from 2.16 um to 53 sites (2.862 um), so the die is
166.374 x 127.980 um, 3,081 sites wide and exactly 1.3 times its height
(21,292 um2, within the specification's goal of 21,300 um2). The south and
north margins keep their eight rows and 45 M4 tracks, so the macros' M4
pins stay on their tracks. The core's M5, M7 and M9 straps keep their die
positions, and the macro grids' offsets keep the macro straps on the tracks
that they had (the phase of every strap to its layer's tracks was counted
before and after, and is the same). The layout was rebuilt from the
floorplan to the GDS at commit 7f727c6 in about two minutes.

The whole sign-off, ``signoff run signoff/feldspar_dpd.toml`` without
``--record``, gave SIGNOFF PASS with 29 checks, the record check against
``runs/signoff.csv`` included (every main figure within 2% of signoff-2).
check-targets passed (26 passed), and check-targets-fault failed the check
on a copy of the final layout with the old die, on the die's ratio alone::

    FAIL: die 164.970 x 127.980 um is 1.2890:1, 3055 sites wide where 3081 give 1.3:1

Sign-off report
---------------

::

    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 285 s
    PASS  bench        13 of 13 items passed, 384 s
    PASS  drc          3 of 3 items passed, 670 s
            note: the deck ran on 45 of the die's 221 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 772 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=======================  ==========  ==========
Figure                   signoff-2   signoff-4
=======================  ==========  ==========
Die                      164.970 x   166.374 x
                         127.980 um  127.980 um
Die area                 21,113 um2  21,293 um2
Setup slack, SS          +68.1 ps    +59.9 ps
Hold slack, FF           +5.2 ps     +6.5 ps
Clock slew, TT           37.9 ps     34.9 ps
Port-register spread     10.6 ps     6.7 ps
IR drop, worst rail      1.45%       1.35%
Power, workload          52.7 mW     53.0 mW
Placed cells             55,465      55,216
=======================  ==========  ==========

The layout differs only through the placer's and router's response to the
wider rows, and setup lost 8 ps at SS, still above the 30 ps kept for the
kit update.

Worst paths
-----------

Setup at SS, ``func``: ``u_stream_rx.in_ready`` to
``u_stream_rx.rx_stat_data[8]``, +59.9 ps, 866.8 ps of data path in 24
stages. The largest stages are the launching flop's QN (76.5 ps), an AND2
(62.4 ps) and an OA331 (55.6 ps). The path stays inside the stream
receiver, from its ready register to its status data.

Setup at SS, ``shift``: a feedback FIFO word
(``u_fb_capture.u_fifo.g_entry[0].word[12]``) to ``rd_data[12]``, +758.5 ps
against the 10 ns shift period, 213.3 ps of data path in 5 stages (the
flop's QN 73.4 ps, OA332 71.3 ps, OA331 36.8 ps).

Hold at FF, ``func`` and ``shift`` alike: ``u_basis_gen.g_delay[2].line_x[88]``
to ``u_basis_gen.g_delay[3].line_x[88]``, +6.5 ps. It is a scan hop, the
QN of one flop wired straight to the SI of its neighbour (30.6 ps, the
flop's own delay, and 0.1 ps of wire). The ten worst hold endpoints at FF,
the same in both modes::

    +6.5  u_basis_gen.g_delay[3].line_x[88]        from u_basis_gen.g_delay[2].line_x[88]
    +6.5  u_basis_gen.g_delay[3].line_x[94]        from u_basis_gen.g_delay[2].line_x[94]
    +6.5  u_basis_gen.g_delay[3].line_x[95]        from u_basis_gen.g_delay[2].line_x[95]
    +6.5  u_fb_capture.z_high[0]                   from u_fb_capture.z_low[26]
    +6.6  u_update_ctrl.g_solution[3].word[21]     from u_update_ctrl.g_solution[5].word[12]
    +6.8  u_fb_capture.u_fifo.g_entry[1].word[28]  from u_fb_capture.u_fifo.g_entry[2].word[28]
    +6.9  u_fb_capture.u_fifo.g_entry[4].word[9]   from u_fb_capture.u_fifo.g_entry[5].word[9]
    +6.9  u_fb_capture.u_fifo.g_entry[6].word[26]  from u_fb_capture.u_fifo.g_entry[7].word[32]
    +7.0  u_fb_capture.u_fifo.g_entry[4].word[32]  from u_fb_capture.u_fifo.g_entry[0].word[32]
    +7.0  u_fb_capture.sample_data[0]              from u_fb_capture.u_fifo.g_entry[5].word[24]

Every one of them ends on an SI pin. The thin hold margin is therefore on
the scan chains' direct hops, where neighbouring flops share a clock leaf
or sit on leaves a few picoseconds apart. The next step would be a hold
margin of its own for the SI endpoints in the flow's hold repair (about 15
ps, with a delay cell on each short hop), which costs no functional path
any time.

.. image:: img/route-3.png
   :width: 400

Not run here: the project's own scan, four-state, equivalence and clock
checks, which run with the recorded sign-off of this layout.
