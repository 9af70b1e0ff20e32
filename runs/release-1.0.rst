Release 1.0
===========

Release 1.0 of Feldspar-DPD is commit a1c5b09. It was made by one
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit,
with an empty ``build/``, in 46 minutes. The run synthesized the RTL, built
the original closure to its GDS and hand-off views, ran the whole sign-off
with ``--release`` on ``signoff/feldspar_dpd.toml``, wrote the kit copy, ran
the kit update's ECO and its views, ran the whole sign-off with
``--release`` on ``signoff/feldspar_dpd_eco.toml``, and ran the project's
own checks on both layouts and the fault runs of those checks. Both
configurations include the specification's limits unchanged. Both gave
SIGNOFF PASS, with nothing open, and every part passed::

    SIGNOFF PASS feldspar_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS feldspar_dpd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    20 passed, 0 failed

The record check compared both runs with ``runs/signoff.csv`` (18 items
each) and passed, and the rebuilt layouts gave the same main figures as runs
signoff-5 and kit-update-1 to the last digit printed.

==========================  ======  =====================================================
Part                        Time    Result
==========================  ======  =====================================================
layout                      132 s   synthesis to GDS and hand-off views of the original
command                     1064 s  SIGNOFF PASS, 29 checks, release
scan-sim                    6 s     16 chains pass
xprop, xprop-netlist,       5 s     340 passed each (RTL, synthesized netlist, final
xprop-final                         netlist)
equiv-final                 12 s    final netlist equivalent to the RTL
check-clocks                30 s    19 passed
check-targets               20 s    26 passed
kit-update                  158 s   kit copy, ECO, GDS and views of the kit update
command-kit-update          1098 s  SIGNOFF PASS, 30 checks, release
scan-sim-kit-update         6 s     16 chains pass
xprop-kit-update            2 s     340 passed
equiv-kit-update            14 s    final netlist equivalent to the RTL
check-clocks-kit-update     33 s    19 passed
check-targets-kit-update    22 s    26 passed
check-eco                   19 s    5 passed (no banned instance, macros, supply
                                    wiring, ports, pins)
check-handoff               3 s     298 passed (pin order and abstracts of both
                                    closures equal)
check-kit-rc                14 s    rise of 10.00% on M1 to M3 and 6.12% on M4 to M7
faults                      135 s   the fault runs of the target, clock, ECO, hand-off,
                                    capacitance and replacement checks each fail for
                                    the planted reason
==========================  ======  =====================================================

=============================  ==============  ==============
Figure                         Original        Kit update
=============================  ==============  ==============
Setup slack, SS                +59.9 ps        +49.5 ps
Hold slack, FF                 +6.5 ps         +6.6 ps
Clock slew, TT                 34.9 ps         35.3 ps
Port registers from the mean   6.7 ps          7.3 ps
IR drop, worst rail            1.35%           1.35%
Power, workload                53.0 mW         53.2 mW
Die                            166.374 x       166.374 x
                               127.980 um      127.980 um
Cells, final                   55,216          55,222
=============================  ==============  ==============

What failed on the way
----------------------

A first release run started beside a trial of CI on the same machine. Both
compile the testbench for the bench, coverage and mutant checks at once,
each compilation took 11 to 12 GB, and the kernel stopped three of them for
lack of memory. The original's sign-off then failed on bench, coverage,
mutants, goals and record, and the CI trial on its mutants step. Both runs
were stopped, and this release run was repeated from a fresh clone with
nothing else running. Only one sign-off or CI run should run on a machine
of 48 GB at a time.

Open and not checked
--------------------

Nothing is open in either configuration. The known limitations are listed
in the README and in the integration notes: the reply order of
configuration packets and the CMD_ERROR bits [21:16], the host rule of four
packets, the hold margin of about 6.5 ps on direct scan hops, the seven
surviving mutants, the DRC deck's 45 of 221 windows, and the SRAMs' black
boxes and typical-only views, on which power, IR drop and timing through the
SRAMs rest as estimates.
