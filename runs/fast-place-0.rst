Fast grade, trial placement
===========================

Release 1.4's RTL, with no change, was synthesized and placed at the fast
grade's 813.8 ps at commit c770a48 with ``make fast-place fast-image
fast-cells fast-trial FAST_PATCHES=`` (four threads). The trial runs no
testbench, so the grade's testbench patch is left out. Synthesis reads the
kit update's copy of the kit and ``constraints/fast/flow.sdc``, and the
layout runs the spare-cell base's scripts and settings in the released
outline (``flow/fast.tcl``) with scan flops, clock gates, the 5% derate and
the clocks' uncertainty in. ``make fast-trial`` times the placement at SS
in the functional mode's view (``constraints/fast/func.sdc``, test controls
held) and lists every endpoint over budget with its start, end and logic
levels, and the worst path through each point that the plan reads.

Synthesis and placement
-----------------------

========================================  ===============  ===============
Figure                                    Spare-cell base  Trial
                                          (1.0 GHz)        (1.2288 GHz)
========================================  ===============  ===============
Standard cells after synthesis            48,000           48,400
Standard cells as placed                  51,126           52,076
SLVT share as placed                      3.8%             5.3%
Start (cells and macros over the core)    62.8%            56.7%
Utilization as placed                     65%              58%
========================================  ===============  ===============

The base's counts are its own synthesis and placement, read by the same
cell report. The trial's outline is the original closure's, 166.374 x
127.980 um, since the compact outline would start at 63% with more
buffering to come.

Paths over budget at placement
------------------------------

Placement repairs slew, load and fanout but not timing, so this is the
netlist as synthesis left it, on placed wires::

    worst slack max -30.55
    tns max -478.82

    end unit       failing   worst ps    TNS ps
    port                1       -4.6      -4.6
    u_basis_gen         8      -15.0     -58.0
    u_convolver        34      -30.6    -416.1

===========  ======  ====================================================  ==================================
Slack (ps)   Levels  Start                                                 End
===========  ======  ====================================================  ==================================
-30.6        17      ``u_convolver.g_mult[0].u_mult.second``               ``g_mult[0].u_mult.im_sum[22]``
-27.0        17      ``u_convolver.g_mult[0].u_mult.second``               ``g_mult[0].u_mult.re_carry[20]``
-15.3        16      ``u_convolver.g_mult[1].u_mult.digits_re[15]``        ``g_mult[1].u_mult.im_sum[14]``
-15.0        12      ``u_basis_gen.square2[1]``                            ``u_basis_gen.magnitude3[1]``
-4.6         4       ``u_stream_tx.m_axis_tuser[1]``                       port ``m_axis_tuser[1]``
===========  ======  ====================================================  ==================================

The 43 ends are of three kinds. In the convolver, the multiplier's
``second`` register selects the second half of the operands for the
partial-product rows, and fans out to about 34 loads before the Booth
rows and the compressor tree. In the basis generator, one squaring's
result feeds the magnitude sum. At the transmit port, the registered
output runs through an inverter (the scan flop has only QN) and the port
buffer to a 550 ps output budget.

Points read in the plan
-----------------------

=======================================  ==========  ======
Point                                    Slack (ps)  Levels
=======================================  ==========  ======
Correlator metric to ``corr_lag``        +52.9       22
Accumulator add                          +40.2       19
SRAM reads into the correlator           +340.1      2
Capture SRAM to its read register        +441.8      0
Solver                                   +29.1       21
Coefficient sets to the multipliers      +325.1      5
Packet decoder and reply                 +107.7      11
``s_axis_tready`` and transmit out       -4.6        4
Transmit in                              +317.2      0
=======================================  ==========  ======

After the tree stage's repair (``make fast-trial`` on the tree stage's
database, still on placed wires), no end is over budget: the metric to
``corr_lag`` stands at +43.9 ps, the accumulator add at +45.9 ps, the
solver at +42.9 ps and the transmit out ports at +32.6 ps.

Decision
--------

No path of the trial needs a change of RTL. The worst end misses by
30.6 ps at 17 levels before any timing repair, and the tree stage's sizing
and threshold voltage choice close it with the rest of the convolver and
basis generator. The grade therefore keeps release 1.4's RTL and its
13-cycle forward latency, and its changes are in the constraints, the
outline, the spare islands and the testbench's clocks (see the plan, Fast
grade). The trial's layout is the grade's flow as it stands at that commit,
without the testbench patch.

.. image:: img/fast-place-0.png
   :width: 400px

The placed layout: the capture row on the south edge in the east, ``coef``
and ``sums`` in the west, and the convolver and basis generator over the
northern half.

What was not run
----------------

The trial has no routing, no extraction and no sign-off command. Its
slacks are the flow's own on placed wires.
