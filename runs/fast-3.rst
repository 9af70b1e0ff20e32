Fast grade, sign-off run fast-3
===============================

The fast grade with its status queue of six packets was laid out again and
signed off at commit eb59cc9 with ``make fast signoff-command-fast
SIGNOFF_FLAGS=--record`` (layout on four threads, sign-off at ``-j 8``).
Against run fast-2 the queue's head is selected place by place, so that the
project's own equivalence proof can pair the registers, and the tree stage
repairs setup once more after hold. The command took 44 minutes. A later
commit changed only the run time of ``cmd_error`` in the testbench's
README, which left the synthesized netlist byte for byte the same.

Global routing stopped
----------------------

The first layout of the place-by-place select stopped before detailed
routing: its global routes timed at -14.4 ps at SS on two ends, under the
flow's floor of 0. Both ends were status words of the update controller
(``upd_stat_data[2]`` and ``[26]``), whose data pins carried 79 and 43 ps
of hold padding. In scan shift the core's copy of ``fb_rst_n`` is the port
itself, and it reaches those registers' data path, so their hold at FF
needs the padding, which the tree stage's hold repair put on the pins that
the functional paths share, after its setup repair had run. The tree stage
had left +0.8 ps on ``clk`` where the repair aims 40 ps past the budget.

The grade's settings now ask for a second setup repair after the hold
repair (``setup_after_hold`` in ``flow/fast.tcl``), which the other levels'
settings leave off:

=====================  ===========================  ===========================
Stage, flow timing      Before (setup SS, hold FF)  After (setup SS, hold FF)
=====================  ===========================  ===========================
Tree stage             +0.8 ps, +5.3 ps             +41.7 ps, +5.0 ps
Global routes          -14.4 ps, +2.2 ps            +29.7 ps, -0.5 ps
Final                  not reached                  +37.7 ps, +14.2 ps
=====================  ===========================  ===========================

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 725 s
    PASS  bench        16 of 16 items passed, 1345 s
    PASS  coverage     3 of 3 items passed, 2267 s
    PASS  gatesim      24 of 24 items passed, 2378 s
    PASS  ir           2 of 2 items passed, 2474 s
    PASS  mutants      2 of 2 items passed, 2618 s
    OPEN  goals        3 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN feldspar_dpd_fast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-command feldspar_dpd_fast: OPEN, not signed off, with goals:bench_throughput_msps pending

Every check passes but the throughput goal, 613.34 Msps against the
specification's 614.4, which stands in ``signoff/pending`` for the reason
given in run fast-1 and the plan (Fast grade, Throughput and input slots).
The queue does not change it. The bench and the gate simulation of the
final netlist ran ``cmd_error`` with its three runs of rejected beats and
``state_wait`` with its run from T - 30, at 813.8 ps, and every status
left.

Figures
-------

==================================  ====================  ====================
Figure                              fast-1 (four places)  fast-3 (six places)
==================================  ====================  ====================
Setup slack, SS, ``func``           +44.0 ps              +44.7 ps
Setup slack, SS, ``shift``          +541.7 ps             +546.2 ps
Hold slack, FF, ``func``            +13.9 ps              +13.8 ps
Hold slack, FF, ``shift``           +13.9 ps              +12.0 ps
Power on the workload, TT           62.74 mW              62.59 mW
Of that, macros                     38.6 mW               38.6 mW
Static IR drop                      1.49% at ``coef``     1.49% at ``coef``
Clock slew, TT                      34.9 ps               37.2 ps
Port registers from the mean        20.2 ps               11.3 ps
Cells after synthesis               48,400                48,921
Cells, placed                       52,009                52,578
Cells, final                        56,966                57,382
Standard-cell area                  8,723 um2             8,809 um2
Wire length                         294,861 um            295,844 um
Coverage, lines and branches        98.4%, 98.3%          98.3%, 98.2%
Mutants, all and control            90%, 80%              93%, 80%
Throughput on the workload          613.34 Msps           613.34 Msps
Latency, every probe                13 cycles             13 cycles
One probe's update                  53,022 cycles         53,022 cycles
==================================  ====================  ====================

The worst setup path at SS runs in the correlator's first lane, from
``op_diagonal`` into ``re_sum[26]``, as in fast-1. The worst hold is
``fb_rst_n`` into the first stage of the core's feedback reset
synchronizer in scan shift at FF, 12.0 ps, where the flow pads to 14 ps.
Among the 13 branches not covered is the test that sets ``STATE.dropped``
in ``stream_tx.sv``, which no allowed input reaches now.

Cells by unit
-------------

==============  =============  =============  ============  ============
Unit            fast-1 placed  fast-3 placed  fast-1 final  fast-3 final
==============  =============  =============  ============  ============
u_convolver     17,936         17,884         18,692        18,539
u_correlator    11,913         11,983         12,316        12,374
u_ldl_solver    7,498          7,607          8,057         8,077
u_basis_gen     6,467          6,490          7,347         7,289
u_update_ctrl   2,222          2,223          2,759         2,946
memories        1,561          1,558          2,397         2,149
u_fb_capture    1,231          1,236          1,665         1,709
u_stream_tx     1,063          1,499          1,261         1,850
u_stream_rx     659            652            881           892
==============  =============  =============  ============  ============

The counts are the cell report's by unit (``flow/cell_report.tcl``) on the
placed and final databases, with fill, decaps and taps left out. The two
places add 128 flops, their two clock gates, the count register and the
head select to the transmit side: 436 cells at placement and 589 in the
final layout. The update controller ends with 187 more cells than in
fast-1 at the same placed count, which fits the second setup repair on its
status words, though the cells were not traced one by one.

Own checks
----------

On the same layout: ``check-targets-fast`` passed 26 of 26 (start 63.5%,
final utilization 68.1%, SLVT 6.1% of 57,382 cells), ``check-eco-fast``
found no banned cell, ``check-spares-fast`` passed 38 of 38 (every register
within 22.2 um of a spare gate of each kind, 21.4 um of a spare flop on
``clk`` and 18.0 um on ``fb_clk``), ``revision-read-fast`` read
0xFD500002, ``check-handoff-fast`` passed 298 of 298 against release 1.4's
hand-off, pin for pin, ``check-clocks-fast`` passed 21 of 21 (hold at FF
+14.2 ps in both modes, slew at most 47.5 ps at TT, port registers within
10.4 ps of the mean at SS), ``equiv-fast-place`` and ``equiv-fast-final``
proved the placed and final netlists equal to the RTL in 13 and 9 s,
``xprop-fast`` passed 340 of 340 and the scan shift passed through all 16
chains. ``fast-bench-status-fault`` passed as in run fast-2, since neither
the testbench nor release 1.4's RTL changed. The hand-off views and the
spare map are in ``build/handoff/fast/``.

.. image:: img/fast-3.png
   :width: 400px

The routed layout in release 1.4's outline.

What was not run or is weak
---------------------------

- The throughput goal is open, and ``make signoff`` reports the grade's
  part as open. No release run has been made with the grade.
- The depth of six rests on the search's model of the interface
  description's timing, not on a proof over the RTL. The testbench drives
  the inputs that the search names as the worst, and a queue of five fails
  there (run fast-2).
- ``STATE.dropped`` can no longer be set by any input that the interface
  description allows, so its setting logic and a read of it set inside a
  wait are not driven.
- The second setup repair was judged on this one netlist; it is not in the
  settings of the released levels, whose layouts stay as they were.
- Power, IR drop and timing through the SRAMs rest on typical-only views.
