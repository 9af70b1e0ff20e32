Release 1.2
===========

Release 1.2 of Feldspar-DPD is commit 79ffc8b. It was made by one ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with an
empty ``build/``, in 117 minutes (7,032 s). The run synthesized the frozen
RTL and built the original closure to its GDS and hand-off views, wrote the
kit copy and ran the kit update's ECO, applied the patches to copies of the
RTL and testbench and ran the functional ECO, synthesized the patched RTL on
the kit copy and built the compact derivative with its views, and ran the
whole sign-off with ``--release`` on each of the four configurations. It
then ran the project's own checks on the four layouts and the fault runs of
those checks. All four configurations include the specification's limits
unchanged. All four gave SIGNOFF PASS, with nothing open, and every part
passed::

    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    38 passed, 0 failed

The record check compared each run with ``runs/signoff.csv`` (18 items
each) and passed, so the rebuilt layouts gave the recorded figures of runs
signoff-5, kit-update-1, eco2-1 and compact-2. The three released closures
are therefore unchanged by the scripts that the derivative shares with them.

==============================  ======  ================================================
Part                            Time    Result
==============================  ======  ================================================
layout                          102 s   synthesis to GDS and hand-off views of the
                                        original, and its flow check through placement
command                         1113 s  SIGNOFF PASS, 29 checks, release
own checks of the original      61 s    scan, four-state, equivalence, clocks, targets
kit-update                      127 s   kit copy, ECO, GDS and views of the kit update
command-kit-update              1080 s  SIGNOFF PASS, 30 checks, release
own checks of the kit update    89 s    scan, four-state, equivalence, clocks, targets,
                                        ECO targets, hand-off and capacitance
functional                      122 s   patches, patched synthesis, functional ECO, GDS,
                                        picture and views
command-functional              1687 s  SIGNOFF PASS, 30 checks, release
own checks of the functional    89 s    scan, four-state, equivalence, clocks, targets,
ECO                                     ECO targets, hand-off
compact                         114 s   synthesis on the kit copy, derivative to GDS,
                                        pictures and views
command-compact                 1806 s  SIGNOFF PASS, 29 checks, release
own checks of the derivative    78 s    scan (16 chains), four-state, equivalence to the
                                        patched RTL, clocks (19 passed), targets (26
                                        passed, start 62.2%), banned cells, hand-off
                                        against release 1.1 (295 passed)
faults                          564 s   every fault run fails for its planted reason
==============================  ======  ================================================

The fault runs cover the target, clock, ECO, hand-off and capacitance
checks, the kit update's replacement and missing recipe, the functional
ECO's clock guard and the patched testbench on release 1.0's RTL, and, moved
from CI, the four-state checks, the original's floorplan check,
equivalence and scan shift, and the derivative's banned-cell target, stage
check of banned cells and pin order comparison in its new outline.

=============================  ==========  ==========  ==========  ==========
Figure                         Original    Kit update  Functional  Compact
                                                       ECO         derivative
=============================  ==========  ==========  ==========  ==========
Die area                       21,293 um2  21,293 um2  21,293 um2  19,191 um2
Setup slack, SS                +59.9 ps    +49.5 ps    +49.7 ps    +64.9 ps
Hold slack, FF                 +6.5 ps     +6.6 ps     +6.6 ps     +11.6 ps
IR drop, worst rail            1.35%       1.35%       1.35%       1.35%
Power, workload                53.0 mW     53.2 mW     53.2 mW     52.7 mW
Cells, final                   55,216      55,222      55,243      58,389
=============================  ==========  ==========  ==========  ==========

Memory
------

Each sign-off command took its cores from the memory available when its
part started, about 46 GB: 12 cores for the frozen RTL's two levels (seen on
the original's command) and, by the same bound, 8 for the patched RTL's
two. Sampled every 10 s, the available memory fell lowest to 7.8 GB, during
the kit update's command, and stayed above 13 GB during the two patched
levels' commands. No process was stopped for lack of memory. The bound
rests on two earlier peaks, so it is a model and not a guarantee.

Open and not checked
--------------------

Nothing is open in any configuration. The known limitations are listed in
the README and the integration notes. The DRC deck ran on 45 of the
released die's 221 windows and on 42 of the derivative's 208. The SRAMs
are typical-only black boxes, so timing through them, power and IR drop are
estimates.
