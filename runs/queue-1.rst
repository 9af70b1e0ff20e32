Status queue repair, sign-off run queue-1
=========================================

Release 1.4's function with a status queue of six packets was closed again
at 1.0 GHz as the spare-cell base, from synthesis on, and signed off at
commit 58584a7 with ``make queue signoff-command-queue
SIGNOFF_FLAGS=--record`` (layout on four threads, sign-off at ``-j 8``).
The layout is the first of this level; its stages ran once each, in about
four minutes from synthesis to GDS. The command took 43 minutes.

Why a new closure
-----------------

In releases 1.0 to 1.4 the status queue holds four packets. Release 1.4's
testbench with ``eco/tb_status.patch``, built on release 1.4's RTL and run
at 1.0 ns (``queue-bench-status-fault``), lost the update's status in each
of ``cmd_error``'s three runs of rejected beats and in ``state_wait``'s run
from T - 30::

    BENCH FAIL: UPDATE_FAIL 8 due at edge 277715 did not leave: the status queue dropped it in the run of malformed beats fr
    queue-bench-status-fault: PASS, the testbench loses a status on release 1.4's queue of four in every run of rejected beats

The same testbench built on this level's RTL passed ``cmd_error`` and
``state_wait`` at 1.0 ns before the layout (a build outside make, in the
build cache), with every status of the three runs leaving and
``STATE.dropped`` clear::

    cmd_error: eight single beats from T - 11: 8 CMD_ERROR and UPDATE_FAIL 8 due at edge 94956 left, STATE.dropped clear
    cmd_error: five single beats from T - 9: 5 CMD_ERROR and UPDATE_FAIL 8 due at edge 111410 left, STATE.dropped clear
    cmd_error: single beats behind a REVERT's SET_DONE: 9 CMD_ERROR and UPDATE_FAIL 8 due at edge 127860 left, STATE.dropped clear
    wait_fields: UPDATE_FAIL 8 due at edge 277715 left after a run of malformed beats, STATE 00008110

The two places add 131 registers to the transmit side, which a change in
metal and vias cannot take from the base's 116 spare flops and 58 islands
of gates, so the level is a new closure with the base's settings.

Flow
----

=====================  ==================  ==================
Stage, flow timing     Setup at SS         Hold at FF
=====================  ==================  ==================
Placement              +15.7 ps            +2.6 ps
Tree stage             +4.3 ps             +6.0 ps
Global routes          +6.7 ps             +2.8 ps
Detailed routes        +15.7 ps            +6.3 ps
Final, extracted       +29.1 ps            +14.3 ps
=====================  ==================  ==================

The flow's worst setup group is that of the crossings' maximum delays; its
clock group reads +42.5 ps at the final stage. Global routing ended without
overflow, detailed routing without a violation, and the routed repair added
nine buffers before the reset synchronizers.

Verdict
-------

::

    PASS  bench        16 of 16 items passed, 2172 s
    PASS  power        4 of 4 items passed, 2198 s
    PASS  coverage     3 of 3 items passed, 2240 s
    PASS  ir           2 of 2 items passed, 2324 s
    PASS  drc          3 of 3 items passed, 2333 s
    PASS  gatesim      24 of 24 items passed, 2333 s
    PASS  mutants      2 of 2 items passed, 2571 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feldspar_dpd_queue: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-command feldspar_dpd_queue: PASS

The bench and the gate simulation of the final netlist ran every run,
``cmd_error`` with its three runs of rejected beats and ``state_wait`` with
its run from T - 30 among them, at 1.0 ns, and every status left. The
limits are the specification's locked ones, unchanged, with the base's die
goal of 19,191 um2.

Figures
-------

==================================  ====================  ====================
Figure                              spare-2 (four)        queue-1 (six places)
==================================  ====================  ====================
Setup slack, SS, ``func``           +61.1 ps              +72.4 ps
Setup slack, SS, ``shift``          -                     +737.6 ps
Hold slack, FF, ``func``            +13.5 ps              +11.6 ps
Hold slack, FF, ``shift``           +11.8 ps              +11.6 ps
Power on the workload, TT           53.24 mW              53.39 mW
Of that, macros                     34.9 mW               34.9 mW
Static IR drop                      1.35% at ``coef``     1.35% at ``coef``
Clock slew, TT                      32.1 ps               32.2 ps
Port registers from the mean        10.6 ps               11.6 ps
Cells after synthesis               48,000                49,158
Cells, placed                       51,126                52,371
Cells, final                        55,895                58,175
Standard-cell area                  8,620 um2             8,815 um2
Wire length                         291,375 um            298,090 um
Coverage, lines and branches        98.3%, 98.2%          98.3%, 98.2%
Mutants, all and control            93%, 75% to 80%       93%, 80%
Throughput on the workload          491.52 Msps           491.52 Msps
Latency, every probe                13 cycles             13 cycles
One probe's update                  53,164 cycles         53,164 cycles
==================================  ====================  ====================

The worst setup path at SS runs in the solver's multiplier, from
``mul_d[11]`` into ``part_high[40]``. The worst hold is the input
``s_axis_tdata[8]`` into its port register at FF, +11.6 ps in both modes.
The standard cells draw 18.5 mW of the total (6.10 mW sequential, 9.43 mW
combinational, 2.94 mW clock). The six surviving mutants (two of the
whole draw, four of the control draw) lie in the feedback FIFO's read
synchronizer, a RAM wrapper and the solver. Three mutants fell in the
transmit side and were caught, one of them a stuck data bit of place 4,
one of the two new places (``mutants/mutants.csv`` of the run).

Cells by unit
-------------

==============  =============  =============  ============  ============
Unit            spare-2 final  queue-1 final  spare-2 regs  queue-1 regs
==============  =============  =============  ============  ============
u_convolver     18,508         18,843         2,231         2,231
u_correlator    11,928         12,436         1,456         1,456
u_ldl_solver    8,019          8,131          1,281         1,281
u_basis_gen     7,132          7,294          1,463         1,463
u_update_ctrl   2,826          2,951          704           704
memories        2,314          2,654          354           354
u_fb_capture    1,616          1,626          560           560
u_stream_tx     1,143          1,837          301           432
u_stream_rx     876            849            260           260
==============  =============  =============  ============  ============

The counts are the cell report's by unit (``flow/cell_report.tcl``) on the
two final databases, with fill, decaps and taps left out; this run's
placed count is 52,371. The queue adds 694 cells and 131 registers to the
transmit side. The other units end with 1,586 cells more than the base's
at the same registers, from this level's own synthesis and repair; they
were not traced one by one.

Own checks
----------

On the same layout: ``check-targets-queue`` passed 26 of 26 (start 63.4%,
final utilization 68.1%, SLVT 5.0% of 58,175 cells), ``check-eco-queue``
found no banned cell, ``check-spares-queue`` passed 38 of 38 (every
register within 22.0 um of a spare gate of each kind, 21.2 um of a spare
flop on ``clk`` and 18.8 um on ``fb_clk``), ``revision-read-queue`` read
0xFD500002, ``check-handoff-queue`` passed 298 of 298 against the base's
hand-off, pin for pin, ``check-clocks-queue`` passed 21 of 21 (hold at FF
+12.5 ps in both modes, slew at most 52.4 ps at TT, port registers within
11.7 ps of the mean at SS), ``equiv-queue-place`` and ``equiv-queue-final``
proved the placed and final netlists equal to the RTL in 12 s each,
``xprop-queue`` passed 340 of 340 and the scan shift passed through all 16
chains. The hand-off views and the spare map are in
``build/handoff/queue/``.

.. image:: img/queue-1.png
   :width: 400px
