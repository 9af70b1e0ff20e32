Release 1.1
===========

Release 1.1 of Feldspar-DPD is commit 941d61e. It was made by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit,
with an empty ``build/``, in 89 minutes. The run synthesized the
frozen RTL and built the original closure to its GDS and hand-off views,
wrote the kit copy and ran the kit update's ECO, applied the patches to
copies of the RTL and testbench, synthesized the patched RTL and ran the
functional ECO on the kit update's database, and ran the whole sign-off with
``--release`` on each of the three configurations. It then ran the
project's own checks on the three layouts and the fault runs of those
checks. All three configurations include the specification's limits
unchanged. All three gave SIGNOFF PASS, with nothing open, and every part
passed::

    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    29 passed, 0 failed

The record check compared each run with ``runs/signoff.csv`` (18 items
each) and passed, so the rebuilt layouts gave the recorded figures of runs
signoff-5, kit-update-1 and eco2-1.

===========================  ======  =====================================================
Part                         Time    Result
===========================  ======  =====================================================
layout                       147 s   synthesis to GDS and hand-off views of the original
command                      1021 s  SIGNOFF PASS, 29 checks, release, every core
scan-sim, xprop,             20 s    16 chains; 340 passed each; final netlist equal
xprop-netlist, xprop-final,          to the RTL
equiv-final
check-clocks, check-targets  51 s    19 and 26 passed
kit-update                   160 s   kit copy, ECO, GDS and views of the kit update
command-kit-update           1197 s  SIGNOFF PASS, 30 checks, release, every core
own checks of the kit        91 s    scan, four-state, equivalence, clocks, targets,
update                               ECO targets, hand-off and capacitance
functional                   120 s   patches, patched synthesis, functional ECO, GDS,
                                     picture and views
command-functional           1898 s  SIGNOFF PASS, 30 checks, release, eight cores
scan-sim-functional          6 s     16 chains, chain 6 of 554 flops
xprop-functional             3 s     patched RTL and final netlist, 340 passed each
equiv-functional             14 s    final netlist equal to the patched RTL
check-clocks-functional,     47 s    19 and 26 passed
check-targets-functional
check-eco-functional         17 s    5 passed
check-handoff-functional     2 s     pin order and abstract equal to the kit update's
faults                       533 s   every fault run fails for its planted reason: the
                                     target, clock, ECO, hand-off and capacitance checks,
                                     the replacement's logic, the missing recipe, the
                                     clock guard, and the patched testbench on release
                                     1.0's RTL
===========================  ======  =====================================================

=============================  ==============  ==============  ==============
Figure                         Original        Kit update      Functional ECO
=============================  ==============  ==============  ==============
Setup slack, SS                +59.9 ps        +49.5 ps        +49.7 ps
Hold slack, FF                 +6.5 ps         +6.6 ps         +6.6 ps
Clock slew, TT                 34.9 ps         35.3 ps         35.3 ps
Port registers from the mean   6.7 ps          7.3 ps          7.4 ps
IR drop, worst rail            1.35%           1.35%           1.35%
Power, workload                53.0 mW         53.2 mW         53.2 mW
Cells, final                   55,216          55,222          55,243
ECO cells added, nets routed   -               12, 36          21, 49
=============================  ==============  ==============  ==============

The machine's memory peaked at 46.6 GB of its 48 GB during the kit update's
command on every core, and no process was stopped for lack of memory.

Open and not checked
--------------------

Nothing is open in any configuration. The known limitations are listed in
the README and the integration notes. The functional ECO's sign-off ran on
eight cores and the frozen levels' on every core (see run eco2-1, What
failed on the way). The DRC deck ran on 45 of the die's 221 windows in each
run.
