Recorded sign-off of the 1.3:1 die with the new testbench runs
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at commit dc30bda on the layout
of run signoff-4 (make found the inputs of every layout stage unchanged, so
the layout figures are those of signoff-4). The testbench now has ten runs,
with ``meet`` added and the reply order checked against the raise edges of
the interface description. The whole sign-off of ``feldspar_dpd`` gave
SIGNOFF PASS with 28 checks in 16 minutes and wrote the figures to
``runs/signoff.csv``. The project's own checks then passed on the final
layout: the scan shift through all 16 chains, the four-state reset checks
on the RTL, the synthesized netlist and the final netlist (340 passed each),
equivalence of the final netlist to the RTL, the clock trees at every
corner and mode (19 passed) and the targets (26 passed).

Sign-off report
---------------

::

    PASS  slack        36 of 36 items passed, 110 s
    PASS  routing      6 of 6 items passed, 478 s
    PASS  coverage     3 of 3 items passed, 510 s
    PASS  bench        14 of 14 items passed, 514 s
    PASS  clocks       16 of 16 items passed, 515 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  gatesim      20 of 20 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 766 s
    PASS  ir           2 of 2 items passed, 971 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feldspar_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==========  ==========
Figure                   signoff-4   signoff-5
=======================  ==========  ==========
Setup slack, SS          +59.9 ps    +59.9 ps
Hold slack, FF           +6.5 ps     +6.5 ps
Clock slew, TT           34.9 ps     34.9 ps
Port-register spread     6.7 ps      6.7 ps
IR drop, worst rail      1.35%       1.35%
Power, workload          53.0 mW     53.0 mW
Coverage, lines          97.9%       98.2%
Coverage, branches       97.7%       98.0%
Mutants, all / control   90% / 80%   90% / 80%
=======================  ==========  ==========

The seven surviving mutants are the same as in signoff-2. The testbench
description gives for each the reading of the RTL that shows why no run at
the ports can see it. The pivot overflow code needs a sums image that no
Gram matrix of captured pairs gives, so it is checked by case 43 of the
solver's unit testbench, which fails with that mutant applied to a copy of
the RTL. The unit testbench does not take part in the mutants check.

Worst paths
-----------

The paths are those of signoff-4, since the layout is the same.

============================  ==================================================  ========
Check                         Path                                                Slack
============================  ==================================================  ========
Setup, SS, ``func``           ``u_stream_rx.in_ready`` to                         +59.9 ps
                              ``u_stream_rx.rx_stat_data[8]``, 866.8 ps of data
                              in 24 stages (the flop's QN 76.5 ps, AND2 62.4 ps,
                              OA331 55.6 ps)
Setup, SS, ``shift``          ``u_fb_capture.u_fifo.g_entry[0].word[12]`` to      +758.5 ps
                              ``rd_data[12]``, 213.3 ps in 5 stages
Hold, FF, ``func`` and        ``u_basis_gen.g_delay[2].line_x[88]`` to the scan   +6.5 ps
``shift``                     input of ``g_delay[3].line_x[88]``, the flop's
                              own 30.6 ps and no cell between
============================  ==================================================  ========

The ten worst hold endpoints at FF are the same in both modes, and every one
ends on an SI pin::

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

The hold margin is thin only on direct scan hops. A hold margin of its own
for the SI endpoints in the flow's hold repair (about 15 ps, a delay cell
on each short hop) would widen it without costing a functional path any
time. It was not tried, because the margin is positive at every corner and
the layout is frozen for the kit update.

Not run here: the DRC deck's other 176 windows, and the checks inside the
SRAMs, which are black boxes.
