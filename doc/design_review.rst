Feldspar-DPD design review
==========================

The plan was reviewed twice, each time by working concrete cases through it
on paper. Nothing was simulated, synthesized or placed for either review.
The first review gave DR-1 to DR-10 and the second SR-1 to SR-5. A review
of the signed-off layout and its records, before the kit update, gave HR-1
to HR-4. The review of release 1.0 gave RV-6 to RV-8. For release 1.1, the
specification of the functional ECO and the change were reviewed before the
patch was written, by working cases cycle by cycle against the
specification and the frozen RTL, with nothing simulated, and gave ER-1 to
ER-8. The review of release 1.1 gave RV-9 to RV-13. For release 1.2, the
plan's section Compact derivative was reviewed before the derivative's
first recorded placement by working cases through it against the rest of
the specification and its limits, with no layout result read, and gave
CR-1 to CR-14. The review of release 1.2 gave RV-14 to RV-17. For release
1.3, the plan's section ECO-ready base was reviewed before the base's
first recorded placement, by working cases through it against the rest of
the specification, with no layout result read, and gave CR-15 to CR-29.
The review of release 1.3 gave RV-18 to RV-21. For release 1.4, the plan's
section Metal-only ECO was reviewed against the interface description
before the ECO script was first run, with no code, patch or result read,
and gave MR-1 to MR-20. The review of release 1.4 gave RV-22 to RV-25. For
release 1.5, the plan's section Fast grade was reviewed against the
grade's specification and its limits after the first trial and before any
RTL or testbench change was written, with no run record, code or result
read, and gave FG-1 to FG-11.
Each fix below is part of the specification, and no requirement was
eased.

The last column says which tests and runs cover each finding, and which of
them have been run. The ten testbench runs on the RTL, the model tests, the
solver unit testbench and the four-state reset check have been run and pass.
The layout items were run in placement run place-1 and in the whole
sign-off runs signoff-1, signoff-2, signoff-4 and signoff-5 (see the runs'
records); every run from signoff-2 on passed. The ER and RV items were run
on the patched RTL and testbench (eleven runs, all passing) and in the
functional ECO's sign-off run eco2-1. The CR items were run in the
derivative's placement run compact-place-1 and its sign-off run compact-2,
which passed. The RV-14 to RV-17 and CR-15 to CR-29 items were run in the
base's placement run spare-place-1 and its sign-off runs spare-1 and spare-2. The
RV-18 to RV-21 and MR items were run in the metal-only ECO's sign-off run
metal-1 and the release run of release 1.4. The table is kept true as
further runs are made.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - z and y were both counted from the command. With a feedback pop at
       cycle 3 and z at cycle 5, a start at cycle 0 paired that pop with
       z(0) and a start at cycle 4 paired the next one, so for some start
       cycles all 1,024 pairs slipped by one. No check failed, and the fit
       moved the main tap.
     - Serious
     - Pairs counted from z(0) with FB_PHASE and FB_ALIGN. FIFO drained
       continuously. Alignment check at lags -1, 0 and +1 ends the update
       with reason 1.
     - Run: align (sixteen input slots with ``fb_clk`` moved over one
       sample period, and a one-sample slip), model/test_model.py (start
       over 16 cycles). Sixteen consecutive start cycles are not covered
       at the ports, because the input takes a beat only every other cycle
   * - DR-2
     - A 4,500-cell lane needs 400 to 830 um2, while a channel beside a
       capture macro offered 420 um2 and also had to hold the macros'
       interface. The two mirrored pairs took 99 um, more than the eastern
       half of the core.
     - Serious
     - Channels of about 10 um hold only the macro interface. Read
       sequencer, basis generator and lanes sit in a band north of the
       capture row, which takes about 91 um.
     - Run: place-1 (picture, the floorplan check with channels, halos and
       macro orientation, a trial global route with no overflow), signoff-2
       (routing with no overflow and no violation)
   * - DR-3
     - 54,000 cells before scan, plus about 2,000 hold buffers, clock and
       port buffers and repair, came to 58,000 to 65,000 as placed against
       about 50,000. Every convolver multiplier was idle every other cycle.
     - Serious
     - Convolver folded by two, for about 9,500 fewer cells and a latency
       of 13 of the 14 cycles. Folding the basis generator was rejected,
       because it would cost two more cycles.
     - Run: workload (latency 13 cycles), place-1 (cell counts by unit,
       50,832 placed with one lane, so ``NUM_LANES`` is 1). After the clock
       tree and ECO the block has 55,465 cells, about 11% over 50,000
   * - DR-4
     - The setup budget took 60 ps clock to output, which only an SLVT scan
       flop reaches at SS. An LVT flop gives about 84 ps, and the derate
       also applies to the unshared clock path. The ECO's flop swap and
       capacitance raise (40 to 60 ps) then overran a 20 ps margin.
     - Serious
     - Flops and clock gates LVT, a stage budget of 800 ps, and at least
       30 ps of setup slack kept at SS. Keeping the banned AOI and OAI cells
       out from the start was rejected, because the kit update is taken by
       ECO after the first closure.
     - Run: place-1 (+54.0 ps placed), signoff-2 (+68.1 ps setup at SS
       after routing, with scan flops, clock gates, derates and
       uncertainty). Not yet run: the late kit update's ECO (WNS before
       and after)
   * - DR-5
     - The clock gates of the active sets and of the pipeline stages open
       only on function, so they stay shut during reset. The flops behind
       them keep random values, and ``m_axis_tvalid`` can be high or
       unknown after reset.
     - Serious
     - Every clock-gate enable is ORed with the domain's reset.
     - Run: the four-state reset check (both resets for 48 cycles from
       an unknown state), reset_core, reset_fb and reset_both at the
       minimum lengths on the RTL from the simulator's initial values.
       Also run: signoff-2's gate-level simulation of every run on the
       synthesized and final netlists from three random starts and all
       ones, and the four-state check on the synthesized netlist
   * - DR-6
     - With zero feedback, R and r are zero and the solution is an all-zero
       set that passes every check. After the swap the probe sends zeros, so
       every later update keeps it muted.
     - Serious
     - The update fails when the feedback energy is below ENERGY_FLOOR
       (reason 4) or ``|a0|^2`` is outside TAP0_MIN to TAP0_MAX (reason 5).
     - Run: faults (zero feedback, another probe's feedback),
       model/test_model.py, model/test_solver.py
   * - DR-7
     - After ``fb_rst_n`` rose, the core's copy released up to 24 ns before
       the feedback side. An update started in that time counted samples
       that the feedback side still dropped.
     - Moderate
     - ``fb_live`` comes from the feedback side's own released reset,
       synchronized back. UPDATE and ALIGN_CHECK are refused until it is
       set (CMD_ERROR reason 6).
     - Run: reset_fb (UPDATE in the first cycle after each reset,
       refused with reason 6), reset_both (ALIGN_CHECK after
       ``fb_rst_n`` at eight positions in a feedback period)
   * - DR-8
     - With ``s_axis_tready`` registered and reset synchronously, a beat
       offered while ``rst_n`` fell completed its handshake, and the input
       register, already in reset, dropped it.
     - Moderate
     - First fixed by ANDing ``s_axis_tready`` with the released reset.
       That fix was replaced by the one of SR-4.
     - Run: reset_core (``rst_n`` falling twice in mid-traffic,
       handshakes counted on both sides). A beat lost at the falling
       edge looks the same at the ports as one that the reset clears, so
       only the bound on ``s_axis_tready`` shows this finding
   * - DR-9
     - With ``scan_en`` held at 1, the timer passed no clock edge through
       the clock gates, so the flow never timed the shift paths or repaired
       their hold. Stitching by location links flops with up to 110 ps of
       skew against about 40 ps clock to output at FF.
     - Moderate
     - The flow's own constraints leave ``scan_en`` and ``test_mode`` free.
       Only the sign-off modes hold them by case analysis.
     - Run: signoff-2 (hold in shift mode at FF, after the ECO stage
       repaired the reset synchronizers' shift hold), the scan shift
       simulation through all 16 chains of the final netlist
   * - DR-10
     - The order-3 diagonal of R is about 6 sigma^4 times the order-1
       diagonal. One common shift left the order-3 pivots 11 to 15 bits
       down, and one loading value shrank the cubic coefficients by 30% or
       more at low levels.
     - Moderate
     - Each column is scaled by a power of two from its diagonal, the
       loading is a fraction of the scaled diagonal, and the scaling is
       undone before the 14-bit rounding.
     - Run: model/test_solver.py and model/test_model.py (rms 0.25, 0.1
       and 0.05 against double precision), the solver unit testbench
       (bit for bit against the model), extremes (an update at rms 0.05)
   * - SR-1
     - ``fb_valid`` low for one ``fb_clk`` cycle at y(800). Only valid
       samples are counted, so pairs 800 to 1023 hold y(n+1) against z(n).
       The check over pairs 3 to 258 still finds lag 0, and the fit (about
       0.78 on tap 0 and 0.22 on tap 1) passes every acceptance check.
     - Serious
     - A gap flag travels through the FIFO with the next valid sample. A
       gap between y(0) and the last captured pair ends the capture with
       reason 7.
     - Run: faults (a one-cycle gap in the capture of an ALIGN_CHECK, of
       an UPDATE at a random pair from 600 to 999, and of an UPDATE exactly
       at y(800), which must end with reason 7 and data 800),
       model/test_model.py (a gap at y(800))
   * - SR-2
     - The capture had no time limit. Missing feedback or a stopped
       transmit stream held the single update sequencer for good, with no
       status.
     - Moderate
     - The capture times out 16,384 core cycles after the command with
       reason 8. The coefficients are kept and the sequencer is freed.
     - Run: faults (no feedback, and the probe's transmit stream stopped
       at the command and after 600 pairs with the feedback running: reason
       8 after 16,384 cycles with 0, 0 and 600 pairs, and the sequencer free
       afterwards), model/test_model.py (the timeout)
   * - SR-3
     - Each configuration beat before the command takes an input slot and
       delays z(0) against the DAC's grid. With 8.48 million spare slots a
       second, each beat takes about 118 cycles to drain. The FB_PHASE
       calibration then no longer holds, and every pair is off by one.
     - Serious
     - z(0) is taken only after 1,024 core cycles with no configuration
       beat, for ALIGN_CHECK and UPDATE alike. The update budget grows by
       1,024 cycles. The wait drains at most eight beats, which the
       specification states as a rule for the host.
     - Run: align (three packets and ALIGN_CHECK back to back give lag 0
       and the calibrated metric; twenty packets give a valid
       ALIGN_RESULT), config (``STATE.phase`` in the quiet wait), pacing
       (the wait started again by a configuration beat), workload (update
       cycles). A fourth packet already slips the pairs, so the host rule
       has no spare packet
   * - SR-4
     - The plan's AND gate put a reset path in front of ``s_axis_tready``.
       With ``rst_n`` allowed 400 ps after the edge and 550 ps kept outside
       the port, 20 ps remained for the route, the synchronizer, the gate
       and the output buffer. The path could not close, and a fabric could
       see a beat taken during reset.
     - Serious
     - Both edges of each reset pass a two-flop synchronizer, so no flop
       has an asynchronous reset. ``s_axis_tready`` is a plain register,
       cleared one cycle before the internal reset takes effect, and the AND
       gate is removed.
     - Run: reset_core (``rst_n`` falling 0.1, 0.4, 0.6 and 0.9 cycles
       before an edge of a saturated stream, on a beat's edge and between
       beats, with every handshake counted against the outputs), signoff-2
       (the output budget of ``s_axis_tready`` met at every corner)
   * - SR-5
     - ``fb_rst_n`` cleared core logic asynchronously while it ran. The
       core's copy changed at once, and the read pointer's flops could
       disagree or go metastable, which left the sequencer in an illegal
       state.
     - Serious
     - Where a reset enters the other, running domain, both of its edges
       pass a two-flop synchronizer, and only that output clears the FIFO's
       read side and ends the capture.
     - Run: reset_fb, and reset_both (``fb_rst_n`` at eight positions
       across a feedback period, at the minimum length), signoff-2 (the
       crossings check on the final netlist)
   * - HR-1
     - The specification's outline is the die, the footprint that
       integration places. The die was 164.970 x 127.980 um, which is
       1.289:1, and only the core was 1.3:1. The README and the target check
       measured the core, so both passed.
     - Serious
     - The core stays at 160.650 x 123.660 um. The west and east die
       margins grow to 53 sites (2.862 um), so the die is 166.374 x 127.980
       um, 3,081 sites wide and exactly 1.3:1 (21,292 um2). The core straps
       keep their die positions and the macro straps their tracks. The
       target check measures the die, and the specification's limits gained
       a goal of at most 21,300 um2.
     - Runs: signoff-4 (whole sign-off, goals), check-targets on both
       closures, and check-targets-fault, which fails the check on a copy
       of the final layout with the old die
   * - HR-2
     - The sign-off records gave figures but no paths, so a reader could
       not tell where the 5.2 ps of hold margin at FF lay or what to try
       next.
     - Moderate
     - Each run record from signoff-4 on gives the worst setup path at SS
       and the worst hold path at FF in each mode, with their largest
       stages, the ten worst hold endpoints at FF, and what would be tried
       where a margin is thin. Every one of the ten ends on a direct scan
       hop.
     - Records of signoff-4, signoff-5 and kit-update-1
   * - HR-3
     - Seven mutants survived signoff-2 (the FIFO's full flag, two read
       registers loaded in idle cycles, a solver counter whose lost reset is
       overwritten, the solver's clock-gate enable, the pivot overflow code,
       the solver's idle memory enable), and the record gave no reason for
       them.
     - Moderate
     - The testbench description gives, for each survivor, the reading of
       the RTL that shows why no run at the ports can see it. The pivot
       overflow code needs a sums image that no Gram matrix gives, since
       the correlator's R is positive semidefinite. The solver's unit
       testbench loads such an image and checks reason 3 with data 0. The
       design was not changed.
     - Solver unit testbench case 43 (fails with that mutant applied to a
       copy of the RTL), sign-off's mutants check in signoff-5 (90% and
       80%, the seven survivors listed)
   * - HR-4
     - The testbench description said that replies return in command
       order, while the interface description's table of meeting requests
       says that a REG_READ sent straight after a COMMIT or REVERT is
       answered first. That row was never driven, and the bench's rule was
       not the interface's.
     - Serious
     - A testbench run drives every row of the table and checks the
       outcome that the row gives. The reply order of every run is checked
       against the raise edges that the interface gives. The reply order and
       the CMD_ERROR bits [21:16], which differ between the packet decoder
       and the update controller, are listed as known limitations in the
       interface description and the README, as candidates for a later
       functional change.
     - Run: meet (every row, with a REG_READ 6 to 24 cycles after a
       COMMIT), and the raise-order check of every run; the testbench
       description names the run of each row
   * - RV-6
     - The kit update's size goals were 1% to 5% of the whole block (550
       cells added, 2,750 moved), so a run that disturbed thousands of
       cells would still have passed them.
     - Moderate
     - Both ECOs' goals are three times their expected change, derived in
       the plan (Late kit update, ECO targets, and Functional ECO, Size
       goals): for the kit update 36 cells added, 18 removed, 18 resized,
       36 moved and 105 nets, for the functional ECO 63, 0, 81, 144 and
       135.
     - Sign-off's goals check on both ECO levels, in runs eco2-1 and
       release-1.1
   * - RV-7
     - The guards that stop the kit update's route step on a changed clock
       net and its replace step on a banned family without a recipe had
       never been seen to fail.
     - Moderate
     - Each guard has a fault run in ``make signoff``, and the functional
       ECO uses the same route step, whose guard allows only the clock leaf
       that the patch names.
     - ``kit-update-recipe-fault`` (the replace step stops on OAI22x1 added to
       the banned list) and ``functional-clock-fault`` (the route step stops
       with no clock pin allowed, and with another flop's pin allowed), in
       the faults part of ``make signoff``
   * - RV-8
     - The swap of banned sequential cells has never met an instance, since
       the design has no SLVT sequential cell.
     - Minor
     - None. The kit update's record and the README's open points say that
       the swap path is unexercised.
     - Not covered: no design input reaches the swap
   * - ER-1
     - A REG_READ of STATE sent straight after a COMMIT of another probe in
       the quiet wait of an UPDATE waits until r + 21 and costs 9 slots
       after the last configuration beat, 14 with the packets' own beats,
       against about 8.7 that the wait absorbs. z(0) comes about 10 cycles
       late, so UPDATE fails with reason 1 and ALIGN_CHECK reports a wrong
       lag.
     - Serious
     - The host rule counts the slots lost over the 1,024 cycles before the
       capture starts, waits included, allows nine, and bars a packet after
       a COMMIT, REVERT or COEF_READ in that time until its reply is seen.
       Release 1.0's rule of four packets held only for REG_WRITE and
       REG_READ, and is corrected for it too.
     - Run: align (the rule kept, a COMMIT in the quiet wait and the STATE
       read after its SET_DONE, gives lag 0; the rule broken gives a slip
       of one sample, which the run reports)
   * - ER-2
     - When an UPDATE_FAIL or ALIGN_RESULT is due at the edge of a
       controller reply, the hold register raises it one edge later, where
       a decoder reply that waited for that controller reply is raised too.
       The order SET_DONE, REG_DATA, UPDATE_FAIL contradicted the text.
     - Moderate
     - The specification states the one-edge delay (reason 8 then comes at
       r + 16,385) and that the decoder's reply leaves first.
     - Run: meet (capture timeouts that meet a SET_DONE, a COEF_DATA and a
       REG_DATA), and the edge of reason 8 in every run. An ALIGN_RESULT or
       another UPDATE_FAIL that meets a controller reply is not checked for
       its edge
   * - ER-3
     - After a COMMIT and a single beat with ``tlast`` at r + 1, ``tready``
       is low for 20 cycles, not 19.
     - Minor
     - The specification gives 20 cycles, the first of them the pacing
       cycle.
     - Run: meet (``tready`` low for exactly 20 cycles after a COMMIT)
   * - ER-4
     - The slots lost could not be checked, because the wait ends on an odd
       edge and moves the beat grid.
     - Minor
     - The reply order table gives the raise edges and the next beat's
       edge, and the slots in halves.
     - Run: meet (the next beat's edge after each earlier command)
   * - ER-5
     - A waiting REG_READ of STATE returns the value from the cycle after
       its argument beat and can leave after a later UPDATE_FAIL.
     - Minor
     - Stated in the specification (Reply order).
     - Not driven by any run
   * - ER-6
     - The controller's CMD_ERROR takes bits [21:16] from the decoder's
       command register through an OR after the status registers, which
       rests on the command register keeping the refused command until
       the status is pushed, and adds a path from the decoder to the
       status queue.
     - Minor
     - Kept. Every path of a refusal was worked and the command register
       holds the refused command for two cycles after the error. The
       registered form would need the controller's refusal decoded in the
       routed netlist, which the patch avoids. The path is timed at every
       corner, and the RTL comment states the rule.
     - Run: cmd_error (refusals behind a COMMIT and a REVERT, and 235 across
       an update's swap, each with bits [21:16] set), sign-off's timing at
       every corner in run eco2-1
   * - ER-7
     - The integration notes still listed the two release 1.0 limitations
       as current and gave the host rule over another window, and the plan
       still gave four packets.
     - Moderate
     - Both documents were brought to release 1.1, with the rule stated
       once in the interface description.
     - Integration notes and plan (Quiet wait)
   * - ER-8
     - Seven wording faults in the new text, among them the decoder said to
       find reason 3 for COEF_READ of set 3, a reply during an update said
       to leave at once, and no word on a waiting reply at reset.
     - Minor
     - Each corrected in the interface description.
     - Text. The reset while a reply waits is driven by run meet
   * - RV-9
     - The plan said that every cell other than the flops, the clock gates
       and SLVT cells on critical paths was LVT. The original closure's
       final netlist holds 34,917 RVT cells (63%), 16,108 LVT and 4,191
       SLVT of 55,216.
     - Moderate
     - The plan (Power and layers) now says what synthesis and the layout
       do: flops and clock gates LVT, combinational cells of any threshold
       voltage, SLVT at most 35%. The derivative keeps that rule and adds
       RVT delay buffers on scan hops (Compact derivative).
     - Text. Counted on the original's final DEF; the derivative's share is
       measured by ``check-targets-compact``
   * - RV-10
     - The plan and the README took the SRAMs at 3 mW each, 18 mW in all,
       while sign-off adds 3 mW to each macro on top of the SRAM views' own
       power: 34.94 of 53.03 mW in the release 1.1 run, so the IR analysis
       carried 34.9 mW of macro power and the standard cells are 18.1 mW.
     - Moderate
     - The plan (Power and layers), the README and the integration notes
       give both shares. The derivative's record gives standard-cell and
       macro power apart.
     - Run compact-2 (17.76 mW standard cells, 34.93 mW macros)
   * - RV-11
     - The release run peaked at 46.6 of 48 GB, and a clean-checkout run on
       a machine of the same size took 170 minutes. A run that the kernel
       can stop for lack of memory is not repeatable.
     - Serious
     - ``make signoff`` bounds each command's cores by the memory available
       when its part starts, 3.2 GB a core for the frozen RTL's levels and
       5 GB for the patched RTL's, keeping about 6 GB free. The README
       gives the expected length of a four-level release run.
     - Release run release-1.2: 117 minutes, at least 7.8 GB left free
   * - RV-12
     - CI took 30 minutes against its aim of 20.
     - Moderate
     - The frozen RTL's bench and four-state runs, and the original flow's
       steps, moved to ``make signoff``. CI runs the derivative's flow
       through placement with its checks and the patched RTL's sign-off
       subset.
     - CI trial on commit 52b4ceb: 18 passed, 0 failed in 18.5 minutes
   * - RV-13
     - The same frozen RTL gave 75% and 80% control mutants in one run,
       because the proof of mutant 103 (``cmul_16x14.sv``, ``start |
       second`` stuck at 1) does not always end in its time budget on a
       loaded machine.
     - Minor
     - The README gives the range, 75% to 80%, and its cause. Both pass the
       bar of 70%. The command's time budget was not raised, since
       ``patience`` is part of the released configuration.
     - Text
   * - CR-1
     - The derivative's power was taken from release 1.0, and its macro
       share of 34.9 mW seemed to contradict 3 mW a macro.
     - Moderate
     - Power and layers now states that sign-off adds 3 mW to each macro's
       own view power (RV-10), so both figures hold. The estimate stays a
       guide, and the derivative's own sign-off run gives its power and
       IR drop.
     - Run compact-2 (52.69 mW, IR drop 1.35%)
   * - CR-2
     - The capture row moves 8.424 um west against the die-fixed straps, so
       the macro M5 straps change their phase on the tracks and
       ``cap_y1`` loses its M7 strap.
     - Moderate
     - Measured on the derivative's grid: the macro straps stand 0 to 6 nm
       off the M5 tracks, against 6 to 18 nm released, and ``cap_y1``
       reaches the M7 strap 1.2 um west through M6. Both are stated in the
       plan. The router's check, the DRC deck and the IR analysis decide.
     - Run compact-2 (router check clean, drc and ir pass)
   * - CR-3
     - The section had no clock plan: slew limit, SRAM clocks, port
       registers' spread.
     - Moderate
     - Subsection Clock trees added.
     - Run compact-2 (clock slew 39.6 ps at TT, port registers 13.8 ps),
       ``check-clocks-compact``
   * - CR-4
     - The scan-hop hold margin was not sized: up to 8,600 hops at 0.073
       um2 each could cost 3.5 points of utilization, and the corners were
       not named.
     - Moderate
     - Corners (SS and FF) and the cell named, the end utilization given
       as 67% to 70%, and the count read from the tree stage.
     - Run compact-place-1 (2,948 hops padded, 67% after the tree),
       compact-2 (67.3% final, +13.7 ps at FF in ``func``)
   * - CR-5
     - The shift-mode hold padding of the reset synchronizers was not
       carried over.
     - Moderate
     - The routed repair pads them for every closure, and the plan now
       says so.
     - Run compact-2 (+11.6 ps at FF in ``shift``, on that bypass)
   * - CR-6
     - The cost of the raised capacitance was not quantified.
     - Minor
     - The kit update's 10.4 ps at SS is quoted, and the derivative's
       margins are in a table.
     - Text
   * - CR-7
     - A channel's room was given between macro edges, not between halos.
     - Minor
     - Corrected: 252 um2, 40% of it taken.
     - Text
   * - CR-8
     - The feedback unit's areas did not add up on the scan flop basis.
     - Minor
     - Recomputed: about 280 um2 at 62%, a band 17.5 um deep.
     - Text, layout picture of run compact-place-1
   * - CR-9
     - The correlator's band used the plan's old average cell size.
     - Minor
     - Taken from the derivative's synthesis: about 31 um deep.
     - Text
   * - CR-10
     - The reason for 434 rows applied to every odd row count.
     - Minor
     - Restated: only an even row count gives exactly 1.3:1.
     - Text
   * - CR-11
     - The pin pitch in tracks was given only for the south edge.
     - Minor
     - Every edge's layer and pitch in tracks given.
     - Text, ``check-targets-compact`` (pin edges)
   * - CR-12
     - The derivative's threshold voltage rule contradicted the released
       one.
     - Minor
     - The released rule was itself wrong (RV-9) and is corrected, and the
       derivative states its own.
     - Text
   * - CR-13
     - Settings quoted as released (synthesis aim, density, margins) were
       not in the specification.
     - Minor
     - A table of released and derivative settings added.
     - Text
   * - CR-14
     - SRAM read times and power were not marked as estimates.
     - Minor
     - Marked.
     - Text
   * - RV-14
     - ``flow/compact.tcl`` and ``flow/compact.mk`` opened with a paragraph
       that summarized the file, and several comments defended routine
       settings.
     - Minor
     - The files this release touches open with a short title, and their
       comments are labels or say what is unexpected. The derivative's
       stages moved to ``flow/derivative.mk``, shared with the base.
     - Text
   * - RV-15
     - The README gave sign-off's clock slew (39.6 ps at TT) while the
       project's own check, which holds the plan's 60 ps, read 45.3 ps at
       TT on the same layout.
     - Minor
     - The README gives both, the own check's worst at each corner it
       measures beside the command's.
     - README, ``check-clocks-spare``
   * - RV-16
     - ``cap_y1`` had no M7 strap over it and was fed through M6 from 1.2
       um west, because the core's M7 straps count from the die's edge.
     - Moderate
     - Every macro but ``coef`` has a grid of its own with two M7 pairs
       centred on it (plan, ECO-ready base, Power grid).
     - Run spare-2 (IR drop)
   * - RV-17
     - 2,948 scan hops were padded (215 um2, more than the spare budget).
     - Moderate
     - The cause was read (clock derate below the last common point on
       hops between leaves), and the base restitches each chain by leaf
       after the tree: 1,993 pads in place of 3,192.
     - Runs spare-place-1 and spare-2 (hold at FF)
   * - CR-15
     - The unused tie of each revision bit had no net, so the placer could
       put it anywhere (a trial put them at the east edge), and only the
       count of the ties was checked.
     - Serious
     - The 16 ties stand in one FIRM row beside the read logic, each bit's
       pair side by side, with dont-touch bit nets. Every stage checks that
       each bit's selected tie drives its loads and the other nothing.
       ``revision-metal`` moves bit 3 in a copy of the final netlist and
       proves it equal to the RTL with revision 0x09.
     - Run spare-2, ``revision-metal``, ``revision-metal-fault``,
       ``spare-stage-fault``
   * - CR-16
     - With only QN on the flop, a state bit with enable and reset seemed
       to use both INVs and the AO22 of an island.
     - Moderate
     - Worked counts added: such a bit takes two NOR2 and an AOI21 beside
       the flop, in one island. The check reports the second nearest spare
       of each kind.
     - Text, ``check-spares``
   * - CR-17
     - Spare flops' outputs are in the scan chains, so "outputs open" and
       its check could not hold for them, and nothing kept repair from
       resizing them.
     - Moderate
     - The record of a flop leaves out its scan input and output. The
       stage check compares its cell and place at every stage; it is not
       dont-touch because the tree builder refuses such sinks.
     - Run spare-2 (stage checks)
   * - CR-18
     - One tie drives 40 pins on a dont-touch net, which could exceed its
       load limit.
     - Moderate
     - 35.2 fF of pins and under 1 fF of wire against 46 fF. The islands
       are made at the floorplan, and no tie-fanout repair runs.
     - Run spare-2 (electrical)
   * - CR-19
     - The order of the leaf groups in the reorder was not given.
     - Moderate
     - Given: their mean position in the old chain, head's leaf first and
       tail's last. It does not follow the tree; the study's 847 crossings
       are stated.
     - Text
   * - CR-20
     - The 15 ps padding margin was not derived, and no check held hold at
       FF to the 10 ps aim.
     - Moderate
     - Derived from release 1.2's 3.4 ps between the tree stage and
       sign-off. ``check-clocks`` now fails hold at FF under the aim in
       either mode.
     - ``check-clocks-spare``, ``check-clocks-spare-fault``
   * - CR-21
     - The area figures did not reconcile, and the start's base was wrong.
     - Moderate
     - A trial without the reorder gives the breakdown (pads and the tree
       stage's other hold buffers, 3,299 in all, 225 um2). Without spares
       the start would be 62.0%, and they add 0.83 points.
     - Run spare-place-1
   * - CR-22
     - The M7 straps' geometry was underdefined and could meet the core
       straps.
     - Moderate
     - Each macro's pairs are centred on it, on M7 tracks, with their
       offsets in a table. Core straps stop at the halos, each above a
       macro strap of its own net. ``coef`` keeps its grid.
     - Run spare-2 (DRC, grid, IR)
   * - CR-23
     - The test-coverage cost of the spares was not quantified.
     - Moderate
     - Estimated from pin counts: about 6,600 of about 430,000 faults, 1.5
       points of fault coverage. No ATPG is run, as stated.
     - Text (estimate, unchecked)
   * - CR-24
     - A metal-only fix has no antenna remedy in the base.
     - Moderate
     - The kit has no antenna rules and its library no diode cell; a fix
       uses layer jumpers if a later kit needs them. Stated.
     - Text
   * - CR-25
     - Spare flops might leave unconstrained endpoints or unpaired
       registers, and the map lacked instance names.
     - Moderate
     - The equivalence check proves the design with registers free, and the
       tied data inputs leave nothing unconstrained. The map lists every
       spare by instance name.
     - Run spare-2 (equiv, constrained)
   * - CR-26
     - The fb_clk islands up to 60.7 um seemed to contradict the FIFO's
       17.5 um band.
     - Minor
     - 314 of the 321 fb_clk registers lie south of 30 um; the seven reset
       synchronizer flops stand at 57 to 65 um. Stated.
     - Run spare-place-1
   * - CR-27
     - Units under 100 registers were exempt from the island rule.
     - Minor
     - They are macro wrappers and synchronizers, narrower than an island;
       the check lists each with its distance to the nearest island.
     - ``check-spares``
   * - CR-28
     - A spare flop could end a chain.
     - Minor
     - Spare flops are kept off chain ends like a synchronizer's first
       stage.
     - Run spare-2 (chain listing)
   * - CR-29
     - Figures did not name their runs.
     - Minor
     - Each figure names spare-place-1, the study, spare-1 or spare-2, and the clock
       power is read from sign-off's power figure.
     - Text
   * - RV-18
     - ``revision-metal-fault`` failed only because the proof ended
       undecided; it named no difference.
     - Minor
     - A gate simulation of an ID read on a final netlist compares the
       REG_DATA word with the expected ID. The bit-3 copy reads
       0xFD500009, and against 0xFD500001 the fault run fails naming
       0xFD500009. The proof of the copy against the RTL with revision 0x09
       stays.
     - ``revision-read-spare``, ``revision-metal``,
       ``revision-metal-fault``, ``revision-read-metal``
   * - RV-19
     - The split of the base's 262 extra tree buffers between the spare
       flops' sinks and the 48 ps slew target was not measured.
     - Minor
     - One tree-stage trial without the spare flops' sinks: no buffer and
       0.007 mW come from them, 42 buffers from the slew target, and the
       rest with the base's own synthesis and placement (plan, ECO-ready
       base, Settings). The base is unchanged.
     - Trial in ``build/spare_rv19`` (tree stage only)
   * - RV-20
     - A release run of six levels would take about 6.5 hours at the
       review's pace, longer than the six hours in which work must land.
     - Moderate
     - The time was read per check: each command builds the testbench six
       times, half of its thread-seconds, and memory allows two patched
       builds at once. ``make signoff`` now builds the layouts four at a
       time, runs the commands one at a time at a pinned -j 12 (frozen
       RTL) and -j 8 (patched), and runs the own checks beside them. Two
       commands at once did not fit in memory. The goal of 4.5 hours at
       the review's pace is not met: release 1.4's run of six levels took
       168 minutes here (about 6 hours at the review's pace), 92% of it in
       the commands, with at least 9.2 GB of memory left.
     - Release 1.4's release run
   * - RV-21
     - The functional ECO's control mutants read 75% in the review's run,
       while the README gave 80% for it.
     - Minor
     - No stored run reads 75% on a patched level. The one mutant whose
       verdict rests on a time budget is the convolver's ``start |
       second`` stuck at 1 (103 in the frozen draw, 102 in the patched),
       proved equivalent in 5 to 12 s against a 21 s CPU limit in every
       stored run. On a slower machine it can run out and survive, which
       gives 75%. The README gives 75% to 80% in every column.
     - Stored sign-off runs of all five levels (mutant proofs' logs)
   * - RV-22
     - The picture of run metal-1 did not show the change.
     - Minor
     - ``make metal-zoom`` draws island ``spare_c16``'s three used spares
       and the twelve nets' wires in their own colours, with a strip of the
       spare row at three times the scale.
     - ``runs/img/metal-1-zoom.png``
   * - RV-23
     - Sign-off's hold in ``shift`` at FF moved by 0.3 ps with no cell or
       other wire changed.
     - Minor
     - The worst path is ``rst_n`` into ``u_rst_core.rst_meta`` in both
       runs. The new wires' coupling moved 727 clock sinks by up to 51 fs,
       which changed the port budget's reference pin to one whose early
       arrival is 0.29 ps earlier (the metal-1 record).
     - Sign-off's timing and parasitics of spare-2 and metal-1
   * - RV-24
     - ``state_wait`` drove only waits behind a COMMIT.
     - Moderate
     - ``eco/tb_wait.patch`` gives ``state_wait`` a second part: waits
       behind a REVERT, ``fb_live`` falling and rising inside waits, a
       feedback reset ending an update inside a wait, and ``dropped`` read
       in waits. A status cannot be dropped inside a wait, which the
       testbench description gives as not covered.
       ``metal-bench-wait-fault`` needs exactly its nine stale replies on
       the base's RTL.
     - Runs metal-2 and fast-1, ``metal-bench-wait-fault``
   * - RV-25
     - A seventh level lengthens the release run.
     - Moderate
     - Estimated from release 1.4's parts: about 3.4 hours here, under
       four, with no check dropped. The release run of release 1.5 gives
       the measured length, memory low point and per-check times.
     - Release 1.5's release run (not yet run)
   * - MR-1
     - The interface description still gave the old rule for a waiting
       REG_READ, and the ID of release 1.3.
     - Serious
     - The interface description gives one rule (the cycle before the
       REG_DATA is raised), the outcomes of a STATE read behind a COMMIT,
       the ID of release 1.4, and a section Releases 1.1 to 1.3.
     - Text, ``state_wait``
   * - MR-2
     - When STATE changes for an update status that is held one edge behind
       a controller reply was not defined.
     - Serious
     - STATE changes at the edge at which the status is due, so the
       REG_DATA that leaves just ahead of such an UPDATE_FAIL shows the
       update ended. Stated in Reply order and Where requests meet.
     - ``state_wait`` (capture timeout at the SET_DONE's edge and one edge
       later)
   * - MR-3
     - The new term also reached the reply's ready term and could raise a
       second reply.
     - Serious
     - The term is held by ``reply_wait``, which falls at the edge that
       raises the decoder's reply, so it ends there. The ready term already
       holds during a wait. Every run checks one reply per command and the
       reply order.
     - ``state_wait``, ``meet``, sign-off's gate simulation
   * - MR-4
     - The stated reason for the ``in_ready`` term was wrong.
     - Moderate
     - The term is now ``beat``, low throughout a wait, and it is needed:
       without it sign-off's ``equiv`` finds 39 registers whose next state
       differs in states where a beat is decoded.
     - Sign-off ``equiv`` (trials and run metal-1)
   * - MR-5
     - Head bit 30 as the qualifier rests on its flop and polarity.
     - Minor
     - Bit 30 is a flop of its own whose input is the inverted REG_READ
       decode, and its inverted output is used. Checked in the netlist.
     - ``state_wait``, ``cmd_error``
   * - MR-6
     - Other gates could compute the same decode and miss the change.
     - Moderate
     - The change moved to the decode's first input, so every load of the
       decode sees it, and sign-off's ``equiv`` proves every register.
     - Sign-off ``equiv`` and ``rtl`` (run metal-1)
   * - MR-7
     - A proof against a fresh synthesis could flag unreachable states,
       and could not catch a behaviour fault.
     - Moderate
     - The new term carries the command's operation and address and
       excludes a decoded beat, so the netlist equals the RTL in every
       state. The proof against the base's RTL must fail, and the
       testbench covers the behaviour.
     - Sign-off ``equiv``, ``equiv-metal-base-fault``, ``state_wait``
   * - MR-8
     - A reset during the wait could leak a REG_DATA.
     - Moderate
     - Both units take the same synchronized reset, and a waiting reply
       ends with no status at reset, as before. Driven by the reset runs of
       the existing testbench on the new RTL.
     - ``meet`` (reset while a reply waits), ``reset_core``
   * - MR-9
     - ``dropped`` and ``fb_live`` at edge X.
     - Moderate
     - Stated: ``dropped`` is set one edge after the dropped status is
       raised, so a REG_DATA at the next edge does not show it. Not driven
       by a run.
     - Text
   * - MR-10
     - Layers M1 to M4 and V1 to V3 were not held, so other wires could
       move unseen.
     - Serious
     - The wiring check fails on any signal net other than the twelve, any
       special net or any cell that differs from the base's DEF, and the
       mask check fails on any layer outside M1 to M4 and V1 to V3.
     - ``metal-wires``, ``metal-wires-fault``, ``metal-masks``,
       ``metal-masks-fault``
   * - MR-11
     - "Fill included" was unclear.
     - Moderate
     - The flow adds filler and tap cells, and no metal fill; both are
       held by ``base_layers``.
     - Sign-off ``frozen``
   * - MR-12
     - The mask count assumed one mask a layer.
     - Minor
     - The check lists the layers that change: V1, M2, V2, M3, V3, M4.
     - ``metal-masks``
   * - MR-13
     - ``spare_c16`` loses its AND2 and OR2, so their distance could
       exceed 25 um.
     - Moderate
     - ``check-spares-metal`` reports every kind with the used spares left
       out.
     - ``check-spares-metal``
   * - MR-14
     - The base's stage checks expect revision 0x01 and untouched spares.
     - Moderate
     - The ECO script checks the start, each connection and revision 0x02
       on its own, and the spare check takes the used spares out.
     - ``make metal``, ``check-spares-metal``
   * - MR-15
     - Timing through the new wires was not listed.
     - Moderate
     - The worst setup and hold paths through each used spare are written
       at SS and FF, and slack at every corner and mode before and after.
     - Run metal-1
   * - MR-16
     - No verification list.
     - Moderate
     - The plan lists the checks of the level (Metal-only ECO,
       Verification).
     - Text
   * - MR-17
     - The net count and the wording of the tie swap.
     - Minor
     - Twelve nets, and the two ties of each bit swap nets.
     - Text, ``make metal``
   * - MR-18
     - Why a repeated read is safe was not said.
     - Minor
     - No register has a read side effect; only STATE's fields can change.
     - Text
   * - MR-19
     - ``reply_wait`` was assumed to be a flop.
     - Minor
     - It is a flop (``u_stream_rx.reply_wait``), read at its inverted
       output.
     - Netlist
   * - MR-20
     - The spare map had no column for used spares.
     - Minor
     - The level's spare map has a last column, free or used.
     - ``handoff-metal-spares``
   * - FG-1
     - The forward path takes 614.40 Msps against the 614.4 Msps goal, and
       the testbench offers 614.44 Msps, so no slot is spare: a
       configuration beat costs a sample's slot for good, and the
       whole-period count of the figure costs one more.
     - Serious
     - The plan derives the figure from the testbench's window (Fast grade,
       Throughput and input slots): at most 613.53 Msps with the workload's
       49 beats, 614.37 Msps with none. The goal is kept as specified, and
       its miss is listed in ``signoff/pending`` with that reason. The
       testbench's source gives up a slot wherever samples wait, and the
       rate and latency checks of every run stay.
     - Run fast-1
   * - FG-2
     - The trial's conditions, the post-repair slack of the ends that
       missed, a routing margin and a fallback were not given.
     - Serious
     - The plan gives the conditions, the placed and post-tree slack of
       each point, the routed and sign-off slack, the repair's 40 ps
       margin, and the fourteenth-stage fallback with its cost.
     - Runs fast-place-0, fast-place-1, fast-1
   * - FG-3
     - The reset ports' bound of 1,000 ps is longer than the period, with a
       reason taken from the layout.
     - Serious
     - The reset ports reach only the synchronizers' first stages, whose
       scheme sign-off's crossings check holds. The plan gives the measured
       cost of 813.8 ps (-2.1 to +17.2 ps in the flow) against the shift
       hold padding, and sign-off's sdc, constrained and exceptions checks
       pass with the bound. It stays 1,000 ps.
     - Runs fast-place-0 (sign-off subset), fast-1
   * - FG-4
     - The stage budget was about 40 ps optimistic.
     - Moderate
     - Recomputed with the worst setup, the x1 flop's clock to output, the
       unshared clock derate and the skew: 621 ps.
     - Text
   * - FG-5
     - The port budgets left out the derate and the constraints' reference,
       and the missing output port was not explained.
     - Moderate
     - The table includes the derate, the text names ``at_mean_arrival`` as
       the reference, and gives the worst output's cells and slack.
     - Text, run fast-1
   * - FG-6
     - No cell counts by unit or SLVT share after repair.
     - Moderate
     - Placed counts in the plan, final counts and the growth by unit
       against the base in the run record, SLVT share from
       ``check-targets-fast``.
     - Run fast-1
   * - FG-7
     - The grid was the base's on another outline, and the power and IR
       figures had no derivation.
     - Moderate
     - The grade keeps the base's outline, macro row and grid. The estimate
       gives its inputs and is marked as one; sign-off measures both.
     - Run fast-1
   * - FG-8
     - The 60 ps slew limit at TT and its check were not cited, and the
       69 ps figure was unclear.
     - Minor
     - Both are given; 69 ps is a clock to output.
     - Text, ``check-clocks-fast``
   * - FG-9
     - The spare share had no denominator, and no distance or unit list.
     - Minor
     - The share is taken of the final standard-cell area, with the worst
       distance for gates and for the flops of each clock.
     - ``check-spares-fast``
   * - FG-10
     - The larger outline was chosen without a figure.
     - Minor
     - A second trial in release 1.4's outline closed as well with two ends
       missing at placement against 43, so the grade keeps release 1.4's
       outline.
     - Run fast-place-1
   * - FG-11
     - The crossings' reason was not restated, and no mean time between
       failures was estimated.
     - Minor
     - The reason is restated. No estimate is made, since the kit gives no
       metastability figures.
     - Text
