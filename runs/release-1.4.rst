Release 1.4
===========

Release 1.4 of Feldspar-DPD is commit cfdc2df. It was made by one ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with an
empty ``build/``, in 168 minutes (10,078 s). The run built the original
closure, the kit update, the functional ECO, the compact derivative, the
spare-cell base and the new metal-only ECO to their GDS and hand-off views,
ran the whole sign-off with ``--release`` on each of the six
configurations, and the project's own checks on the six layouts and the
fault runs of those checks. All six configurations include the
specification's limits unchanged. All six gave SIGNOFF PASS, with nothing
open, and every part passed::

    SIGNOFF PASS feldspar_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: 66 parts in 10078 s
    66 passed, 0 failed

The record check compared each run with ``runs/signoff.csv`` (18 items
each) and passed, so the rebuilt layouts gave the recorded figures of runs
signoff-5, kit-update-1, eco2-1, compact-2, spare-2 and metal-1. The five
released closures are therefore unchanged.

Phases
------

``make signoff`` now runs in three phases (``scripts/signoff_parts.sh``).
The commands ran one at a time, and the own checks and faults beside the
first of them:

==============================  ========  =========  ==============================================
Phase or part                   Start     Time       Result
==============================  ========  =========  ==============================================
kit                             0 s       16 s       kit copy and the patched sources
layout: frozen lane             16 s      459 s      original, kit update and functional ECO to
                                                     GDS and views
layout: compact lane            16 s      137 s      the derivative
layout: spare lane              16 s      783 s      the base (140 s), the metal-only ECO (167 s)
                                                     and its testbench fault (476 s)
layout: bench lane              16 s      430 s      the patched testbench on release 1.0's RTL
command-functional              799 s     1,970 s    SIGNOFF PASS, 30 checks, release (-j 8)
command-compact                 2,769 s   1,782 s    SIGNOFF PASS, 29 checks, release (-j 8)
command-spare                   4,551 s   1,664 s    SIGNOFF PASS, 29 checks, release (-j 8)
command-metal                   6,215 s   1,845 s    SIGNOFF PASS, 30 checks, release (-j 8)
command                         8,060 s   997 s      SIGNOFF PASS, 29 checks, release (-j 12)
command-kit-update              9,057 s   1,021 s    SIGNOFF PASS, 30 checks, release (-j 12)
own checks, 55 parts            799 s     576 s      scan, four-state, equivalence, clocks, targets,
                                                     banned cells, hand-off, spares, ID reads,
                                                     wiring and masks of all six layouts
faults                          1,375 s   344 s      every fault run fails for its planted reason
==============================  ========  =========  ==============================================

The layouts took 13 minutes, the own checks and faults ran inside the first
command, and the six commands took 9,279 s, 92% of the run. The five
earlier levels' commands took 7,434 s here against 7,222 s in release 1.3's
run, where the own checks ran between them: the first command shared its
cores with the checks lane and took 1,970 s against 1,697 s. On a machine half as fast,
as the review of release 1.3 saw, the run would take about 6 hours, over
the 4.5 hours aimed at; memory allows one command at a time (design review,
RV-20).

=============================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                         Original    Kit update  Functional  Compact     Spare-cell  Metal-only
                                                       ECO         derivative  base        ECO
=============================  ==========  ==========  ==========  ==========  ==========  ==========
Die area                       21,293 um2  21,293 um2  21,293 um2  19,191 um2  19,191 um2  19,191 um2
Setup slack, SS                +59.9 ps    +49.5 ps    +49.7 ps    +64.9 ps    +61.1 ps    +61.1 ps
Hold slack, FF                 +6.5 ps     +6.6 ps     +6.6 ps     +11.6 ps    +11.8 ps    +11.5 ps
IR drop, worst rail            1.35%       1.35%       1.35%       1.35%       1.35%       1.35%
Power, workload                53.0 mW     53.2 mW     53.2 mW     52.7 mW     53.2 mW     53.2 mW
Cells, final                   55,216      55,222      55,243      58,389      55,895      55,895
Mutants, all and control       90%, 80%    90%, 80%    90%, 80%    90%, 80%    93%, 80%    90%, 80%
=============================  ==========  ==========  ==========  ==========  ==========  ==========

Memory
------

Sampled every 10 s, the available memory fell lowest to 9.2 GB, during
the kit update's command at 12 cores, and to 10.5 GB during the metal-only
ECO's command at 8 cores. No process was stopped for lack of memory.

Open and not checked
--------------------

Nothing is open in any configuration. The known limitations are listed in
the README and the integration notes. The DRC deck ran on 45 of the
released die's 221 windows and on 42 of the derivative's, the base's and
the metal-only ECO's 208. The SRAMs are typical-only black boxes, so
timing through them, power and IR drop are estimates. No ATPG is run.
