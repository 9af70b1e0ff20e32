IR drop and DRC fixed, sign-off passes
======================================

The layout at commit 03d1c1c was signed off whole with
``signoff run signoff/feldspar_dpd.toml --record`` (13 minutes). It gave
SIGNOFF PASS with 28 checks passed, and wrote ``runs/signoff.csv``. The
project's own checks then passed on the same layout: check-clocks (19
passed), check-targets (25 passed), the scan shift simulation through all
16 chains of the final netlist, the four-state reset checks on the RTL and
the synthesized netlist, and equivalence of the final netlist to the RTL.

IR drop
-------

In run signoff-1 the drop on VDD was 3.93%, concentrated at the
coefficient memory in the south-west corner. That macro draws its 3 mW
from an eighth of a capture macro's area. The first M8 pair of the mesh
lay north of it, so its current ran down one M7 strap and along two M6
straps. The mesh pitch is now 10.8 um instead of 21.6 um, the first M8
pair is centered on the coefficient memory, and that macro gets M6 and M7
straps at a finer pitch (M6 at 2.16 um, M7 at 4.32 um). The block then has
15 supply pin shapes on M9 for each rail instead of 8. The M5 straps over
the macros were already sufficient (56 vias a rail into ``coef``).

====  ===========  ===========
Rail  signoff-1    signoff-2
====  ===========  ===========
VDD   3.93%        1.45%
VSS   2.19%        1.18%
====  ===========  ===========

The worst point is still at the coefficient memory (10.1 mV on VDD). The
figures rest on 3 mW a macro and on the workload run's activity, so they
are estimates.

M4 spacing
----------

The 62 markers of rule M4.S.2 in run signoff-1 were line ends 24 nm apart
at the edge pins of the capture memories, mirrored and unmirrored alike
(``cap_y1`` carried 14 of them). The kit ships no GDS for the
SRAMs, so the GDS draws each as a black box from its LEF, and the LEF ends
each M4 supply rail 24 nm from the signal pin on the same track, where the
deck wants 40 nm. The black-box drawing now pulls each supply rail end back
to 40 nm from that pin and draws every signal pin as the LEF has it. The
rails keep their overlap with the M5 straps, and LVS passes. This is a
change to the stand-in drawing of a macro whose layout the kit does not
ship, not to the design, and the spacing inside a real macro's layout is
not checked here. The DRC deck ran on 45 of the die's 221 windows in the
whole run, and on five further draws (seeds 1 to 5) in subset runs, with no
marker beyond the stock blocks' classes. No draw reached the windows of
``coef``. The kit's deck was also run flat on clips of the final GDS around
``coef`` and ``sums`` and around both capture channels, with only the stock
blocks' classes of markers; on the channel clip the former drawing gave 140
M4.S.2 markers, so the clip runs do see the fault. These clip runs are the
project's own and stand in for the windows that sign-off did not draw.

Sign-off report
---------------

::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  clocks       16 of 16 items passed, 591 s
    PASS  drc          3 of 3 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 696 s
    PASS  ir           2 of 2 items passed, 745 s
    PASS  gatesim      18 of 18 items passed, 768 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feldspar_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================  ==========  ==========
Figure                   signoff-1   signoff-2
=======================  ==========  ==========
Setup slack, SS          +68.3 ps    +68.1 ps
Hold slack, FF           +5.9 ps     +5.2 ps
Clock slew, TT           37.9 ps     37.9 ps
Port-register spread     9.6 ps      10.6 ps
Power, workload          52.7 mW     52.7 mW
Mutants, all / control   83% / 75%   90% / 80%
DRC markers, own         62          0
=======================  ==========  ==========

The mutant survivors left change nothing at the ports. They are the
FIFO's full flag, which the continuously drained FIFO never reaches, two
read registers that load in idle cycles but are used only after a read,
a solver counter whose lost reset is overwritten before use, the solver's
clock-gate enable, a pivot overflow code for a case that no drive reached,
and the solver's idle memory enable. The rtl check rests 70 of its compare
points, all in the solver's multiplier, on 20,000 random cycles rather
than a proof. Timing through the SRAMs rests on typical-only views, so it
is an estimate. The hold margin at FF is 5.2 ps.

.. image:: img/route-2.png
   :width: 400

``make signoff`` at commit 4b0f782 later ran on the same layout: the whole
sign-off gave SIGNOFF PASS with 29 checks, the record check against
``runs/signoff.csv`` included, and the scan shift, four-state, equivalence,
clock and target checks passed (8 passed, 0 failed).
