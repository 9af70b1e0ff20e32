Spare-cell base, first sign-off
===============================

Run spare-1 took the layout of run spare-place-1 (commit 8205ea6) through
``make signoff-command-spare SIGNOFF_FLAGS=--record`` on eight cores, the
bound that the memory available at its start gave. It took 31 minutes and
ended with::

    SIGNOFF PASS feldspar_dpd_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own clock check then failed on the same layout, so the run
is not the base's record; run spare-2 is.

What the sign-off command read
------------------------------

==================================  ====================================
Figure                              spare-1
==================================  ====================================
Setup slack, SS, ``func``           +67.4 ps
Hold slack, FF, ``func``            +13.5 ps (a scan hop)
Hold slack, FF, ``shift``           +12.9 ps (``fb_rst_n`` to
                                    ``u_fb_rst_core.rst_meta``)
Clock slew, TT (register clock      38.1 ps
pins)
Static IR drop                      1.35% (VDD) and 1.11% (VSS), both at
                                    ``coef``
Power on the workload, TT           53.24 mW
==================================  ====================================

What failed
-----------

``make check-clocks-spare`` holds every pin of the clock tree to the
plan's 60 ps at TT, clock gates and buffers included, on the extracted
views. It read::

    FAIL: clk func TT: 1 of 9823 tree pins over 60.0 ps, worst 60.8 ps at u_correlator.u_basis.u_gate.u_icg/CLK

The clock gate hangs on ``clknet_0_clk``, the root buffer's net
(BUFx16f), which reaches 13 loads from x = 22 to 127 um with 41.9 fF of
wire; the gate is 82 um from the buffer. The sign-off command measures
register clock pins only, where the worst was 38.1 ps. Release 1.2's tree
left the same gate at 8 ps, on a net of its own.

Fix
---

Two trials from the same commit, each into a scratch folder with a
settings file that was not kept, were timed with the check on a TT
extraction of their final layout:

=================================  ============  ==========  ===========
Trial                              Worst tree    clk skew,   Port
                                   pin, TT       TT          registers
=================================  ============  ==========  ===========
Tree for 55 ps at SS (spare-1)     60.8 ps       13.6 ps     6.0 ps
Long clock wires buffered after    52.1 ps at    96.2 ps     54.7 ps
the tree (50 um)                   the gate                  (fail)
Tree for 48 ps at SS               49.3 ps       17.0 ps     6.7 ps
=================================  ============  ==========  ===========

Buffering the long wires after the tree put 9 buffers on 4 nets and broke
the port registers' 30 ps, so the base builds its tree for 48 ps at SS
(commit 2fa8d5a sets ``clock_max_slew``). The tree then has 678 buffers
instead of 636, and run spare-2 signs it off.
