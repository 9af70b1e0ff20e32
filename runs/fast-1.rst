Fast grade, sign-off run fast-1
===============================

The fast grade was built and signed off at commit c5975c6 with ``make fast
signoff-command-fast SIGNOFF_FLAGS=--record`` (layout on four threads,
sign-off at ``-j 8``), after the trial fast-place-1 and the review's
findings FG-1 to FG-11. The design file names release 1.4's RTL and the
testbench with ``eco/tb_wait.patch`` and ``eco/tb_fast.patch`` on top of
the locked patches. The layout is fast-place-1's flow with the reset
synchronizers' hold padding aimed at 14 ps. The command took 35 minutes.

Verdict
-------

::

    OPEN  goals        3 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN feldspar_dpd_fast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-command feldspar_dpd_fast: OPEN, not signed off, with goals:bench_throughput_msps pending

Every check passes but one goal, ``bench_throughput_msps``, at 613.34 Msps
against the specification's 614.4, which stands in ``signoff/pending``. At
one beat every two cycles of 813.8 ps the block has 614.40 Msps of input
slots, which four probes at 153.6 Msps fill, so each of the 49
configuration beats in the workload's window costs a sample, and the
figure's whole-period count costs one more period. A perfect host gets at
most 613.53 Msps on this workload (the plan, Fast grade, Throughput and
input slots). The grade is therefore open, not signed off. The record's
figures were written with this run, so ``record`` had nothing to compare.

Figures
-------

==================================  ==================  ==================
Figure                              Spare-cell base     Fast grade
                                    (spare-2, 1.0 GHz)  (fast-1, 1.2288 GHz)
==================================  ==================  ==================
Setup slack, SS, ``func``           +61.1 ps            +44.0 ps
Setup slack, SS, ``shift``          +745.3 ps           +541.7 ps
Hold slack, FF, ``func``            +13.5 ps            +13.9 ps
Hold slack, FF, ``shift``           +11.8 ps            +13.9 ps
Power on the workload, TT           53.24 mW            62.74 mW
Of that, macros                     34.9 mW             38.6 mW
Static IR drop                      1.35% at ``coef``   1.49% at ``coef``
Clock slew, TT                      32.1 ps             34.9 ps
Port registers from the mean        10.6 ps             20.2 ps
Cells after synthesis               48,000              48,400
Cells, final                        55,895              56,966
Standard-cell area                  8,620 um2           8,723 um2
Wire length                         291,375 um          294,861 um
Coverage, lines and branches        98.3%, 98.2%        98.4%, 98.3%
Mutants, all and control            93%, 80%            90%, 80%
Throughput on the workload          491.52 Msps         613.34 Msps
Latency, every probe                13 cycles           13 cycles
One probe's update                  53,164 cycles       53,022 cycles
==================================  ==================  ==================

The worst setup path at SS runs in the correlator's first lane, from
``op_diagonal`` into ``im_sum[7]``, and the worst hold at FF inside the
update controller's staging words (``g_staging[0].word``) in both modes.
The reset synchronizers' first stages, which read 8.6 ps of hold in scan
shift at FF before their padding aimed higher, now read above the 13.9 ps
worst. The power follows the plan's estimate (about 62 mW), since dynamic
power scales with the clock and the 18 mW that sign-off adds for the
macros does not.

Cells by unit
-------------

==============  ============  ============  ============  ============  =======  ======
Unit            Base placed   Grade placed  Base final    Grade final   Growth   SLVT
==============  ============  ============  ============  ============  =======  ======
u_convolver     17,648        17,936        18,508        18,692        +1.0%    6.0%
u_correlator    11,590        11,913        11,928        12,316        +3.3%    8.2%
u_ldl_solver    7,409         7,498         8,019         8,057         +0.5%    8.2%
u_basis_gen     6,356         6,467         7,132         7,347         +3.0%    10.3%
u_update_ctrl   2,314         2,222         2,826         2,759         -2.4%    7.1%
memories        1,603         1,561         2,314         2,397         +3.6%    1.8%
u_fb_capture    1,211         1,231         1,616         1,665         +3.0%    4.0%
u_stream_tx     954           1,063         1,143         1,261         +10.3%   1.9%
u_stream_rx     662           659           876           881           +0.6%    5.6%
top             295           333           426           464           +8.9%    22.8%
==============  ============  ============  ============  ============  =======  ======

The counts are the cell report's by unit on each placement and final
database, with fill, decaps and taps left out of the units (the spares and
ties count in their islands' units). Against the spare-cell base the
faster clock costs 1,071 cells in all (+1.9%), most of them in the
correlator, the basis generator and the transmit side, where repair sized
and buffered the paths that missed at placement, and raises the SLVT share
from 4.3% to 7.3% of the 56,966 cells (``check-targets-fast``).

Own checks
----------

On the same layout: ``check-targets-fast`` passed 26 of 26 (start 63.0%,
outline, pins, layers, 16 chains, SLVT 7.3%), ``check-eco-fast`` found no banned
cell, ``check-spares-fast`` passed 38 of 38 (every register within 22.1 um
of a spare gate of each kind, 21.5 um of a spare flop on ``clk`` and
18.7 um on ``fb_clk``), ``revision-read-fast`` read 0xFD500002,
``check-handoff-fast`` passed 298 of 298 against release 1.4's hand-off,
pin for pin, ``check-clocks-fast`` passed 21 of 21 (hold at FF +14.3 ps in
both modes against the 10 ps aim, slew at most 36.9 ps at TT, port
registers within 6.0 ps of the mean at SS), ``equiv-fast-final`` proved
the final netlist equal to the RTL in 11 s, ``xprop-fast`` passed 340 of
340 and the scan shift passed through all 16 chains. The hand-off views
and the spare map are in ``build/handoff/fast/``.

.. image:: img/fast-1.png
   :width: 400px

The routed layout in release 1.4's outline.

What was not run or is weak
---------------------------

- The throughput goal is open, as above, and ``make signoff`` reports the
  grade's part as open. No release run has been made with the grade.
- The own clock check reads the port registers within 6.0 ps of the mean,
  and sign-off's clocks check within 20.2 ps, both under 30 ps. The two
  measure from different references, and the difference was not traced.
- The align run gives back exactly the nine slots that the slot table
  counts for three packets and the command; a host that sends more before
  an update is not driven at this grade.
- Power, IR drop and timing through the SRAMs rest on typical-only views.
