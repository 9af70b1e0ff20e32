Metal-only ECO, sign-off run metal-2
====================================

The metal-only ECO's layout was signed off again at commit c5975c6 with
``make signoff-command-metal`` (``-j 8``), after ``eco/tb_wait.patch``
gave ``state_wait`` its second part (review finding RV-24). The layout,
the RTL and the configuration are metal-1's; only the testbench changed.
Before the run, ``make spare metal metal-synth`` rebuilt the spare-cell
base and the ECO after the layout scripts had learnt to read their
constraints from the settings, and the base's and the ECO's DEF, GDS and
synthesized netlists came out byte for byte equal to release 1.4's.

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed, 2030 s
    PASS  gatesim      24 of 24 items passed, 2182 s
    PASS  mutants      2 of 2 items passed, 2374 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS feldspar_dpd_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

==================================  ==================  ==================
Figure                              metal-1             metal-2
==================================  ==================  ==================
Setup slack, SS, ``func``           +61.1 ps            +61.1 ps
Hold slack, FF, ``func``            +13.5 ps            +13.5 ps
Hold slack, FF, ``shift``           +11.5 ps            +11.5 ps
Power on the workload, TT           53.24 mW            53.24 mW
Static IR drop                      1.35% at ``coef``   1.35% at ``coef``
Coverage, lines and branches        98.3%, 98.2%        98.4%, 98.3%
Mutants, all and control            90%, 80%            90%, 80%
``state_wait``, one run             1.1 s               2.8 s
==================================  ==================  ==================

The recorded figures did not move, and the record check passed against
metal-1's rows, so the level keeps its record. The new part raises line
and branch coverage by about 0.1 point each. The sign-off command took
40 minutes, against 31 for metal-1, partly because other jobs ran beside
it.

The first attempt at this run failed ``coverage``: inlined into the one
process that runs every test, the new part made the simulator's coverage
build define a symbol twice, so the coverage bench did not compile. The
part now runs in a process of its own (a fork around its call), and the
coverage build compiles and passes. The faults of the metal testbench on
the base's RTL were run on the final patch: ``metal-bench-fault`` fails
first on the stale STATE of the first part, and
``metal-bench-wait-fault`` finds exactly the nine stale replies of the
second part and no other failure.
