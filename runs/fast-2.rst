Fast grade, sign-off run fast-2
===============================

The fast grade was laid out again and signed off at commit 30c70ab with
``make fast signoff-command-fast SIGNOFF_FLAGS=--record`` (layout on four
threads, sign-off at ``-j 8``), after the status queue grew from four
packets to six (``eco/status.patch``) and the testbench gained its runs of
rejected beats (``eco/tb_status.patch``). The machine had been replaced,
so the kit copy, the patched sources and the whole flow were rebuilt from
an empty ``build/``. The command took 40 minutes.

Why the queue changed
---------------------

At one input beat every two cycles, a configuration beat frees the output
cycle of the sample whose slot it takes only 13 cycles later, while its
status needs two. After samples at every slot, a run of single beats with
``tlast`` (each rejected with CMD_ERROR reason 1) therefore kept three
packets in release 1.4's queue of four, and an update's status raised in
the same cycle as one of their CMD_ERRORs found the queue full: with eight
such beats from T - 11, where T is the capture timeout of an UPDATE
without feedback, the UPDATE_FAIL 8 never left and ``STATE.dropped`` was
set. A reply of the update controller with a decoder reply kept behind it
adds one packet more. The search in ``model/status_queue.py`` over every
input that the interface description allows finds six places at most, and
the plan's Fast grade section derives that figure.

On the testbench built from ``build/fast/src/tb`` with release 1.4's RTL
(``make fast-bench-status-fault``, build 508 s), ``cmd_error`` lost a status
in each of its three runs and ``state_wait`` lost the UPDATE_FAIL 8 of its
run from T - 30::

    BENCH FAIL: no status from eight single beats from T - 11, UPDATE_FAIL 8 within 2000 cycles
    fast-bench-status-fault: cmd_error caught a lost status in each of its three runs of rejected beats
    BENCH FAIL: UPDATE_FAIL 8 due at edge 276933 did not leave: the status queue dropped it in the run of malformed beats
    fast-bench-status-fault: PASS, the grade's testbench loses a status on release 1.4's queue of four in every run of rejected beats

The same testbench on a copy of the RTL with five places, built outside the make targets
once and not kept, passed the first two runs of ``cmd_error`` and
``state_wait``, and failed the third run, the one behind a REVERT, on its
UPDATE_FAIL 8. With six places every run passed.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 130 s
    PASS  bench        16 of 16 items passed, 1489 s
    PASS  coverage     3 of 3 items passed, 2024 s
    PASS  gatesim      24 of 24 items passed, 2324 s
    PASS  mutants      2 of 2 items passed, 2400 s
    OPEN  goals        3 of 4 items passed, 0 s
    SIGNOFF OPEN feldspar_dpd_fast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but the throughput goal, which stands in
``signoff/pending`` as in run fast-1: setup +52.8 ps at SS, hold +14.0 ps
at FF, 63.24 mW on the workload, 49,223 cells after synthesis.

What failed
-----------

The project's own proof of the placed and final netlists against the RTL
(``equiv-fast-place``, ``equiv-fast-final``) ended undecided after 96 to
113 s, with no pairing of registers found, where run fast-1's took 11 s.
The patch selected the head packet at ``read_ptr`` times 64, which reaches
past the six places for the two codes that the read place never takes. The
language leaves that value open, and synthesis and the proof's reference
chose differently. A copy of the RTL that selects the head by comparing the
read place with each place, the unused codes reading place 0, synthesized
and proved equal in 12 s, so the patch takes that form from commit
eb59cc9 on, and the grade was laid out and signed off again in run fast-3.
The sign-off command's own equivalence check had passed on this layout.

The other own checks passed on this layout: targets 26 of 26, banned cells
none, spares 38 of 38, hand-off 298 of 298, clocks 21 of 21, ID 0xFD500002,
four-state 340 of 340 and scan shift through 16 chains. Its figures were
written to ``runs/signoff.csv`` and replaced by run fast-3's.
