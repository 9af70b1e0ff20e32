Functional ECO, run eco2-1
==========================

Run eco2-1 is ``make functional`` on the kit update's final database, with
the patches ``eco/rtl.patch`` and ``eco/tb.patch`` applied to copies of the
frozen RTL and testbench, followed by the whole sign-off with
``signoff/feldspar_dpd_eco2.toml`` and ``--record``, and the project's own
checks on the result. All ran in a fresh worktree of commit f225d58 with an
empty ``build/``, which rebuilt the first closure and the kit update on the
way. The whole sign-off of ``feldspar_dpd_eco2`` gave SIGNOFF PASS with
29 checks in 64 minutes on four cores, and its figures were written to
``runs/signoff.csv`` under their own name.

The change
----------

The patch makes the packet decoder keep its reply, with ``s_axis_tready``
low, while the update controller owes a reply to an earlier command, and
gives CMD_ERROR the reported beat whole (see the plan, Functional ECO).
``eco/patch.tcl`` writes it into the routed netlist: it finds its inputs by
register name, adds the new terms in front of the reply register and of
``tready`` and between the status data register and its four entry gates,
and stitches the one new flop into scan chain 6 beside the reply register,
on that register's clock leaf (``clknet_leaf_77_clk``).

==================================  =====  ======================================
Cells added                         Count  Cells
==================================  =====  ======================================
Owed reply and its complement       8      XOR2x1, 2 AND2x2, OR2x2, 2 NAND2x1,
                                           2 NOR2x1
Reply wait register and scan        2      SDFHx1 (LVT), INVx1
Raise, wait and ``tready``          5      4 NOR2x1, OA21x2
CMD_ERROR bits [21:16]              6      OA21x2
Total                               21
==================================  =====  ======================================

============================================  =====
Nets                                          Count
============================================  =====
New, driven by an added cell                  21
Existing, with a pin added or moved           24
Routed again by the ECO's route step          45
Routed again as sign-off counts them          49
============================================  =====

The 24 existing nets are the six data registers' outputs, whose entry gates
moved to the new OA21 cells, the six command bits, the CMD_ERROR head bit,
the three executor state bits, ``job_swap``, ``cmd_valid``, the reply
register's output (its scan successor moved behind the new flop), the old
inputs of the reply register and of ``tready``, the reset, the scan enable
and the clock leaf. No cell was resized, buffered, moved or removed, the
repair found nothing to do, and the router left no marker::

    other cells added                        21
    resized                                   0
    buffers added                             0
    moved                                     0
    nets routed again                        45
    router markers                            0
    fill cells, start and final           67436  67434

.. image:: img/eco2-1.png
   :width: 400

The picture shows the 43 x 31 um around the added cells, highlighted in
green among the unchanged ones, without wires (``make functional-image``).

Timing before and after
-----------------------

Worst slack and TNS in ps, from the ECO's own timing runs on extracted wires
with the raised rules, one session for each corner and mode. The start is
the kit update's final database. No end failed in any run, before or after,
so TNS is 0 ps at every corner and mode.

======  ======  ==============  =============  =============  ============
Corner  Mode    Setup before    Setup after    Hold before    Hold after
======  ======  ==============  =============  =============  ============
SS      func    +33.9           +33.8          +22.0          +22.0
SS      shift   +745.1          +745.1         +22.0          +22.0
TT      func    +239.4          +239.4         +13.3          +13.3
TT      shift   +830.7          +830.7         +13.3          +13.3
FF      func    +288.6          +288.6         +7.1           +7.1
FF      shift   +876.9          +876.9         +7.1           +7.1
======  ======  ==============  =============  =============  ============

The worst path through an added cell has +151.4 ps of setup at SS, from the
command register through the decoder's raise and the new reply-ready NOR to
``tready``, and the worst hold through one is +29.6 ps at FF, the new scan
hop from the reply wait register through its inverter. The path from the
command register to the status queue's entries, which review finding ER-6
named, has +667.9 ps of setup at SS and +41.1 ps of hold at FF.

Sign-off under the raised capacitance
-------------------------------------

::

    PASS  frozen       10 of 10 items passed, 118 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 278 s
    PASS  corners      17 of 17 items passed, 278 s
    PASS  routing      6 of 6 items passed, 1242 s
    PASS  bench        15 of 15 items passed, 1672 s
    PASS  rtl          7 of 7 items passed, 1844 s
    PASS  equiv        6 of 6 items passed, 2912 s
    PASS  coverage     3 of 3 items passed, 3103 s
    PASS  ir           2 of 2 items passed, 3190 s
    PASS  gatesim      22 of 22 items passed, 3347 s
    PASS  drc          3 of 3 items passed, 3490 s
    PASS  mutants      2 of 2 items passed, 3778 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS feldspar_dpd_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ============  ============
Sign-off figure                         kit-update-1  eco2-1
======================================  ============  ============
Setup slack, SS, func                   +49.5 ps      +49.7 ps
Hold slack, FF, func and shift          +6.6 ps       +6.6 ps
Clock pin slew, TT                      35.3 ps       35.3 ps
Port registers from the mean            7.3 ps        7.4 ps
Wire capacitance, SS                    44.5 pF       44.6 pF
IR drop, worst rail                     1.35%         1.35%
Power, workload                         53.2 mW       53.2 mW
Placed cells                            55,222        55,243
Coverage, lines and branches            98.2%, 98.0%  98.3%, 98.2%
Mutants caught, all and control         90%, 80%      90%, 80%
======================================  ============  ============

The frozen check counted 21 cells added, none removed, resized or moved,
and 49 nets routed again, within the goals of 63, 0, 81, 144 and 135. Its
clock tree item allows the one new sink, ``u_stream_rx.reply_wait``, on the
reply register's leaf. Equivalence compared the result with the synthesis
of the patched RTL with the kit copy, and the rtl check with the patched
RTL itself.

Worst paths after
-----------------

The patch touched no path near the limits, so the worst paths are those of
kit-update-1. Setup at SS, ``func``: ``u_stream_rx.in_ready`` to
``u_stream_rx.rx_stat_data[8]``. Hold at FF, both modes: the direct scan
hops of ``u_basis_gen.g_delay[2].line_x[88]`` and its neighbours, at
+6.6 ps, with the flop's own clock to output and no cell between. A hold
margin of its own for the scan inputs would still be the next step.

Own checks
----------

The project's own checks passed on the result, each in the same worktree
after the sign-off::

    scan-sim-functional        16 chains of 321 to 554 flops, 8,627 flops, 16 passed
    xprop-functional           patched RTL and final netlist, 340 passed each
    equiv-functional           final netlist equal to the patched RTL (18 s)
    check-clocks-functional    19 passed at SS, TT and FF in both modes
    check-targets-functional   26 passed
    check-eco-functional       5 passed (no banned instance, macros, supply wiring, ports, pins)
    check-handoff-functional   298 passed (pin order and abstract equal to the kit update's)

The fault runs of the guards passed: ``functional-clock-fault`` (the route
step stops with no clock pin allowed, and with another flop's pin allowed)
and ``kit-update-recipe-fault`` (the replace step stops on OAI22x1 added to
the banned list). ``functional-bench-fault`` built the
patched testbench against release 1.0's RTL (446 s) and saw both runs
fail, each on its own difference::

    BENCH FAIL: reply order: 80000002 00000007 answers 02000002 (beat at edge 42334) ahead of the
      reply to the earlier command 05000000 (argument beat at edge 42328) [test meet, cycle 42339]
    BENCH FAIL: CMD_ERROR data word 04000018 (head c0030018) is not the reported beat 042a0018
      [test cmd_error, cycle 489]
    functional-bench-fault: PASS, release 1.0 fails both runs, each on its own difference

What failed on the way
----------------------

- The first equivalence proof of the ECO's netlist against the patched RTL
  gave no answer in its 600 s budget, with the first synthesis's stages as
  hints. With the patched synthesis's stages it passed in 15 s, and
  ``equiv-functional`` now passes those.
- Sign-off's netlist reader first stopped on a cell and a net of the same
  name (``eco_error_word_n_16``). The patch now names each gate after its
  net with ``_cell`` added.
- The first frozen check failed on the clock tree, on the new flop. The
  configuration now lists it under ``except``, with the reason.
- The route step's clock guard first allowed the whole leaf that the patch
  named. It now allows only the new flop's clock pin, and
  ``functional-clock-fault`` shows it stopping both with no pin allowed and
  with another flop's pin allowed.
- The first coverage run of the patched bench was stopped by the kernel for
  lack of memory, beside other compilations on the shared machine, and was
  repeated alone.
- The first attempt at this run, on all fifteen cores, compiled the
  testbench for bench, coverage, mutants and gate simulation at once, and
  the kernel stopped the coverage build (15 GB) for lack of memory. The
  attempt was stopped, and this run used four cores, peaking at 20 GB but
  taking 64 minutes. ``make signoff`` now gives this command eight cores,
  and the two frozen levels every core, as in release 1.0.

What was not run
----------------

The mutant draw put no mutant in the logic that the patch adds, and no
other draw or hand-made mutant of that logic was run. A waiting REG_READ of
STATE that shows a stale phase (review finding ER-5), a full status queue
and a decoder reply behind a command that itself waited through a swap are
not driven by any run. The DRC deck ran on 45 of the die's 221 windows.
