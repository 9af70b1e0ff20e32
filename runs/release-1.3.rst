Release 1.3
===========

Release 1.3 of Feldspar-DPD is commit 716f50d. It was made by one ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit, with an
empty ``build/``, in 150 minutes (8,999 s). The run built the original
closure, the kit update, the functional ECO, the compact derivative and the
new spare-cell base to their GDS and hand-off views, ran the whole sign-off
with ``--release`` on each of the five configurations, then the project's
own checks on the five layouts and the fault runs of those checks. All five
configurations include the specification's limits unchanged. All five gave
SIGNOFF PASS, with nothing open, and every part passed::

    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    49 passed, 0 failed

The record check compared each run with ``runs/signoff.csv`` (18 items
each) and passed, so the rebuilt layouts gave the recorded figures of runs
signoff-5, kit-update-1, eco2-1, compact-2 and spare-2. The four released
closures are therefore unchanged by the scripts that the base shares with
them.

==============================  ======  ================================================
Part                            Time    Result
==============================  ======  ================================================
layout                          127 s   the original to GDS and views, its flow check
command                         1116 s  SIGNOFF PASS, 29 checks, release
own checks of the original      68 s    scan, four-state, equivalence, clocks, targets
kit-update                      145 s   kit copy, ECO, GDS and views of the kit update
command-kit-update              1070 s  SIGNOFF PASS, 30 checks, release
own checks of the kit update    110 s   scan, four-state, equivalence, clocks, targets,
                                        ECO targets, hand-off and capacitance
functional                      133 s   patches, patched synthesis, functional ECO, GDS,
                                        picture and views
command-functional              1697 s  SIGNOFF PASS, 30 checks, release
own checks of the functional    94 s    scan, four-state, equivalence, clocks, targets,
ECO                                     ECO targets, hand-off
compact                         120 s   the derivative to GDS, pictures and views
command-compact                 1695 s  SIGNOFF PASS, 29 checks, release
own checks of the derivative    75 s    scan, four-state, equivalence, clocks, targets,
                                        banned cells, hand-off against release 1.1
spare                           112 s   the base to GDS, pictures, views and spare map
command-spare                   1644 s  SIGNOFF PASS, 29 checks, release
own checks of the base          106 s   scan (16 chains), four-state, equivalence to its
                                        RTL, clocks with the hold aim, targets (start
                                        62.8%), banned cells, hand-off against release
                                        1.2, spare distances, revision moved in metal
faults                          687 s   every fault run fails for its planted reason
==============================  ======  ================================================

The fault runs are release 1.2's and the base's new ones: the spare
distance check without the west islands, the stage check with a moved
spare and a missing revision tie, the clock check with a 50 ps hold aim,
and the revision proof against revision 0x01, which does not pass (the proof
ends undecided, which the check counts as a failure).

=============================  ==========  ==========  ==========  ==========  ==========
Figure                         Original    Kit update  Functional  Compact     Spare-cell
                                                       ECO         derivative  base
=============================  ==========  ==========  ==========  ==========  ==========
Die area                       21,293 um2  21,293 um2  21,293 um2  19,191 um2  19,191 um2
Setup slack, SS                +59.9 ps    +49.5 ps    +49.7 ps    +64.9 ps    +61.1 ps
Hold slack, FF                 +6.5 ps     +6.6 ps     +6.6 ps     +11.6 ps    +11.8 ps
IR drop, worst rail            1.35%       1.35%       1.35%       1.35%       1.35%
Power, workload                53.0 mW     53.2 mW     53.2 mW     52.7 mW     53.2 mW
Cells, final                   55,216      55,222      55,243      58,389      55,895
=============================  ==========  ==========  ==========  ==========  ==========

Memory
------

Each sign-off command took its cores from the memory available when its
part started, as the README gives. Sampled every 10 s, the available
memory fell lowest to 8.1 GB, during the kit update's command, and stayed
above 22 GB during the derivative's and the base's commands. No process
was stopped for lack of memory.

Open and not checked
--------------------

Nothing is open in any configuration. The known limitations are listed in
the README and the integration notes. The DRC deck ran on 45 of the
released die's 221 windows and on 42 of the derivative's and the base's
208. The SRAMs are typical-only black boxes, so timing through them, power
and IR drop are estimates. No ATPG is run, so the spares' cost in fault
coverage is an estimate.
