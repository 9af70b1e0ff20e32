Feldspar-DPD specification
==========================

Feldspar-DPD is one partition of an over-the-air test emulator. Four
instances drive the chamber's 16 probes, and each predistorts four
interleaved probe streams ahead of the DAC interface. The predistorter is a
memory polynomial of orders 1 and 3 with memory taps 0 to 3, so each probe
has eight complex coefficients. One probe at a time is retrained by indirect
learning from the observation receiver. The ports, registers and packets are
specified in the Feldspar-DPD interface.

The block is closed flat as one level, ``feldspar_dpd``, at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C). It contains no hardened partition, so timing
across a hierarchy does not apply to it.

Where a figure below was measured, it names the run that measured it (the
runs are recorded in the project's run records). Other sizes, delays and
cycle counts are estimates from the plan, except the macro sizes and SRAM
timing, which are read from the kit's LEF and Liberty views.

Arithmetic
----------

All values are two's complement integers, and each format below gives the
scale. ``floor`` is an arithmetic right shift. ``sat16`` clamps to -32768 to
32767.

Basis terms
~~~~~~~~~~~

For a sample ``x = I + jQ`` (Q1.15):

* ``m = min(32767, (I*I + Q*Q + 2^14) >> 15)``, the squared magnitude in
  Q1.15, rounded half up and saturated below 1.0.
* ``c = sat16((I*m + 2^14) >> 15) + j sat16((Q*m + 2^14) >> 15)``, the cubic
  term ``x |x|^2`` in Q1.15.

The eight basis terms of sample n of a probe are
``phi_k(n) = x(n-k)`` and ``phi_(4+k)(n) = c(n-k)`` for k = 0 to 3, where
``x(n-k)`` is the probe's own k-th earlier sample. After reset the delay line
of every probe holds zeros.

Predistortion
~~~~~~~~~~~~~

Coefficients ``a_j`` are complex Q2.12 with 14-bit parts. The output is

``acc = sum_(j=0..7) a_j * phi_j`` (complex products, exact, 34 bits a part)

``z = sat16((Re acc + 2^11) >> 12) + j sat16((Im acc + 2^11) >> 12)``

With the identity set (``a_0 = 4096``, all others zero) ``z = x`` exactly.

Correlation sums
~~~~~~~~~~~~~~~~

For the captured pairs (z(n), y(n)), n = 0 to 1023, the feedback basis
``phi_j(n)`` is formed from y exactly as the forward basis is formed from x.
For n = 3 to 1023 (1,021 pairs):

``R_ij = sum_n conj(phi_i(n)) * phi_j(n)`` for 0 <= i <= j <= 7

``r_i = sum_n conj(phi_i(n)) * z(n)``

Each part of each product is the exact sum of two 16 x 16 products, and each
sum is exact in 48 bits. The diagonal ``R_ii`` is real.

Alignment check
~~~~~~~~~~~~~~~

``C_k = sum_(n=3..258) conj(z(n)) * y(n+k)`` for k = -1, 0, +1, each part
exact in 48 bits, and ``M_k = |Re C_k| + |Im C_k|``. The pairs are aligned
when ``M_0 >= M_-1`` and ``M_0 >= M_+1``. Otherwise the measured lag is -1
when ``M_-1 > M_+1``, else +1.

Sums memory map
~~~~~~~~~~~~~~~

Each sum is stored sign-extended to 64 bits, the real part and the imaginary
part in words of their own. The upper-triangle entry (i, j) has the index
``t = 8i - i(i-1)/2 + (j - i)`` (0 to 35); its real part is at word ``2t``
and its imaginary part at ``2t + 1``. ``r_i`` is at words ``72 + 2i`` and
``73 + 2i``. Words 88 to 127 are working storage of the solver.

Solver
~~~~~~

The solver is specified in the solver arithmetic description.

Forward path
------------

Samples of all four probes share one pipeline. The per-probe state (the
delay line and the active coefficient set) is indexed by the probe number
that travels with the sample. No stage depends on the probe, so every probe
has the same latency. A sample is loaded into the input register (stage 0)
and reaches the output register (stage 13) 13 cycles later. The
specification's limit is 14 cycles, which leaves one cycle for a later timing
fix.

======  ==================================================================
Stage   Work
======  ==================================================================
0       Input register. Configuration beats go on to the packet decoder
1, 2    ``I*I + Q*Q``, partial products and then the carry-propagate add
3       Round and saturate the magnitude ``m``
4, 5    Cubic term ``I*m`` and ``Q*m``, two multiplier stages
6       Round the cubic term. Read and shift the probe's delay line (taps 1
        to 3). Copy the probe's active set into the coefficient register
7, 8    First half, ``a_k * x(n-k)`` for k = 0 to 3, in carry-save form
8, 9    Second half, ``a_(4+k) * c(n-k)``, on the same multipliers
10, 11  Real and imaginary sums over both halves
12      Round and saturate to 16 bits
13      Output register, which carries a status beat in a cycle with no
        sample
======  ==================================================================

Samples are at least two cycles apart, so the convolver is folded by two. It
has four complex multipliers of four real 16 x 14 products each. Multiplier k
forms ``a_k * x(n-k)`` in the first cycle of a sample and
``a_(4+k) * c(n-k)`` in the second, and the sum tree adds the two halves. A
16 x 14 product does not fit one cycle at SS, so every multiplier has two
stages. The basis generator is not folded, because that would cost two more
cycles.

The active sets (4 x 8 x 28 bits) are flops on the west side of the
convolver, next to the probe select. At stage 6 the sample's set is copied
into the coefficient register, which is duplicated so that no flop drives
more than one multiplier. The fold then selects between the two halves of the
register. The wide fanout of the active flops ends at the select.

A set change (COMMIT, REVERT or the swap that ends an update) loads all eight
coefficients of one probe into the active flops at one edge, and stage 6
copies all eight at one edge. A sample therefore uses one whole set, and
which set it uses follows the rule of the Feldspar-DPD interface (Coefficient
sets). Because the samples of a probe are at least two cycles apart, a set
changes only between two samples of its own probe.

Update
------

You start an update of probe p with the UPDATE command. One sequencer in the
update controller runs the phases below in order, shows the running phase in
``STATE.phase`` and ends the update with UPDATE_DONE or UPDATE_FAIL. After a
failure the coefficients are as they were, and the sequencer is free for the
next command. ALIGN_CHECK runs the quiet wait, a capture of 260 pairs and the
alignment check, and changes no set. The reason codes below are the
UPDATE_FAIL reasons of the Feldspar-DPD interface.

=====  ===============  =================================================
Phase  Name             Ends when
=====  ===============  =================================================
1      Quiet wait       1,024 cycles have passed with no configuration beat,
                        or with reason 6 or 8
2      Capture          The last pair is written, or with reason 6, 7 or 8
3      Alignment check  The lag is measured, with reason 1 if it is not 0
4      Accumulation     The 88 sum words are written
5      Solve            The new set is ready, or with reasons 2 to 5
6      Swap             The new set is active, and UPDATE_DONE is sent
=====  ===============  =================================================

Quiet wait
~~~~~~~~~~

The input takes at most one beat every two cycles (500 million a second),
and the four probes fill 491.52 million of those slots, so 8.48 million are
spare, one in every 118 cycles. A configuration beat takes a slot. It delays
every later sample by one slot against the DAC's 122.88 MHz grid, until a
spare slot absorbs the delay about 118 cycles later. FB_PHASE is calibrated
without such a delay, so z(0) is taken only after 1,024 cycles in which no
configuration beat was taken. Every configuration beat restarts the wait. The
wait applies to ALIGN_CHECK as well as to UPDATE.

The wait absorbs the delay of about eight slots (1,024 / 118 = 8.7). The
host rule in the interface description (Update) counts the slots that the
configuration traffic costs in the 1,024 cycles before the capture starts,
including the slots lost while ``tready`` is held for a waiting command or
reply, and allows nine. Three REG_WRITE or REG_READ packets and the command
cost exactly nine, which the align run sends back to back. A longer burst
just before the command leaves z(0) late, which the alignment check reports
as a lag, so after such a burst you should wait about 118 cycles for each
slot beyond nine before you send the command.

Capture
~~~~~~~

z(0) is the first sample of probe p that is in the output register in or
after the cycle in which the capture starts, and z(n) is the n-th sample of
probe p after it. The FIFO's read side takes every entry as soon as the
synchronized write pointer shows it, whether a capture runs or not, so no
stale sample waits in the FIFO to be counted. The feedback samples are
numbered from the phase point. f(0) is the first that leaves the FIFO at
least FB_PHASE cycles after z(0) was in the output register, and f(1), f(2)
and so on follow it. The pairs are

``y(n) = f(FB_ALIGN + n)`` for n = 0 to 1023, or 0 to 259 for ALIGN_CHECK.

Both streams are counted from z(0), never from the command, so the pairs do
not depend on the cycle in which the command arrived. Configuration beats
after z(0) move later samples in time but not in count, so they do not change
the pairs.

The capture ends early in three cases:

* Gap (reason 7). The feedback side sets a gap flag in every ``fb_clk`` cycle
  in which ``fb_valid`` is low and writes it into the FIFO with the next valid
  sample, so an entry is 33 bits. When y(n) with n of 1 or more carries the
  flag, every pair from n on has slipped by a sample, and the update ends
  with n as the data word. This matters after pair 258, where the alignment
  check cannot see the slip. A gap between the phase point and y(0) slips
  every pair, which the alignment check reports as a lag.
* Timeout (reason 8). The capture must be complete 16,384 cycles after the
  command, the quiet wait included. Otherwise the update ends with the number
  of pairs captured as the data word, and the coefficients are kept. Missing
  feedback and a stopped transmit stream end this way. The quiet wait and the
  capture take at most 11,459 cycles (see `Cycle budget`_), so only
  configuration beats more than 4,925 cycles after the command can make a
  healthy capture time out.
* Feedback reset (reason 6). The core's synchronized copy of ``fb_rst_n``
  ends the quiet wait or the capture. A new UPDATE or ALIGN_CHECK is refused
  until ``STATE.fb_live`` is set again.

The pairs are stored as given in `Memories`_.

To calibrate FB_PHASE, you run ALIGN_CHECK for every FB_PHASE from 0 to 15
with FB_ALIGN fixed. Feedback samples leave the FIFO every 8.14 cycles with
one cycle of synchronizer jitter, and the reported lag steps by one where
the phase point passes a feedback sample. Set FB_PHASE in the middle of the
widest range of values that give the same lag, so that the jitter never
moves f(0), and then set FB_ALIGN so that the lag is 0.

Alignment check
~~~~~~~~~~~~~~~

The correlator computes ``C_k`` for the lags -1, 0 and +1 over pairs 3 to 258
(Arithmetic, Alignment check), one lag per pass of a lane. If lag 0 is not
the peak, UPDATE ends with reason 1 and the measured lag, and the
coefficients are kept. ALIGN_CHECK reports the result in ALIGN_RESULT in
every case. With the gap rule of the capture, a slip of one sample is
therefore never fitted as a shift of the main tap.

Accumulation
~~~~~~~~~~~~

R has 36 entries in its upper triangle and r has 8. A lane computes one entry
in a pass. It streams pairs 0 to 1023 and accumulates the products of pairs 3
to 1023 in 48-bit flops, with the add in one cycle. The eight diagonal
entries are real, so a lane forms two of them in one pass, and one lane needs
4 + 28 + 8 = 40 passes.

The lanes run in lockstep on one read stream. One read of ``cap_z`` and
``cap_y`` every two cycles gives two pairs to every lane, the feedback basis
generator forms ``phi_j(n)`` once for all lanes, and each lane works on its
own entry. The sums are therefore the same for any lane count. Each finished
entry is written to ``sums`` as a real word and an imaginary word (88 words,
map in Arithmetic).

Solve
~~~~~

The solver works in place in ``sums`` as the Feldspar-DPD solver arithmetic
specifies, and takes at most 3,000 cycles. It ends the update with one of the
reasons 2 to 5, or hands the eight new coefficients to the update
controller.

Swap
~~~~

The new set is written to the shadow set of probe p in ``coef``. Then, as for
COMMIT, the active set is copied to the last-good set, the shadow set is read
into the staging register, and the staging register is loaded into the
active flops at one edge. UPDATE_DONE follows. The swap takes about 40
cycles.

Cycle budget
~~~~~~~~~~~~

A probe's samples and the feedback samples both come every 8.14 cycles
(1,000 / 122.88). In the worst case the capture waits one period for z(0),
15 cycles (the largest FB_PHASE) for the phase point, and 1,279 periods for
f(0) to f(1278), which is y(1023) when FB_ALIGN is 255. It takes one more
cycle to write the last pair. A pass of the correlator takes one cycle per
pair, and 16 cycles to fill the basis window and the read and multiply
pipeline and to write the sum.

===============  ========  =========  ====================================
Phase            One lane  Two lanes  Cycles
===============  ========  =========  ====================================
Quiet wait       1,024     1,024      With no configuration beat
Capture          10,435    10,435     (1 + 1,279) x 8.14 + 15 + 1
Alignment check  816       544        3 or 2 passes of (256 + 16)
Accumulation     41,480    20,740     40 or 20 passes of (1,021 + 16)
Solve            3,000     3,000      At most
Swap             50        50         At most, behind a COMMIT
Total            56,805    35,793
===============  ========  =========  ====================================

With one lane the update leaves 3,195 cycles (5.3%) of the specification's
60,000. More lanes shorten only the check and the accumulation. The
specification's limit scales the accumulation's share with the lane count,
so with two lanes that share halves and the limit is 60,000 - 20,740 =
39,260 cycles, of which the 35,793 above leave 3,467. ``NUM_LANES`` is 1
for now. It is set once, after the first synthesis, from the cell counts by
unit, and the decision is recorded with the run that made it.

The check and the accumulation take fixed times, which the RTL gives
exactly and the table bounds. Counted from the edge that writes the last
pair, the check ends after 795 cycles with one lane (536 with two), since a
pass streams all 260 pairs, and the accumulation takes 40,975 cycles more
(20,497 with two). The swap takes 29 cycles from the end of the solve, and
up to 21 more when it waits for a command that the update controller took
no later than that edge: 21 behind a COMMIT, 13 behind a REVERT, 4 behind a
COEF_READ of the shadow or last-good set and 1 behind any other. These are
counted from the RTL. In the fast grade's testbench (the workload,
``state_wait``, ``meet`` and ``extremes`` runs) every update with nothing
in the swap's way raises UPDATE_DONE 43,749 cycles after y(1023) reaches
the block, which is the sum of these counts, the FIFO's 12 cycles and the
solve's 1,938.

A capture that writes its last pair at edge r + 16,383 still escapes the
timeout, so ALIGN_RESULT is raised at edge r + 17,178 at the latest with one
lane (r + 16,919 with two), or one edge later where it meets a reply of the
update controller.

The workload run of the testbench measures the update time, which is the
data word of UPDATE_DONE. It counts from the edge at which
``s_axis_tready`` rises again after the command to the load of the active
set (Feldspar-DPD interface, Update). In the sign-off command's bench check
on the RTL, with one lane, that run reports 53,158 cycles, 88.6% of the
specification's 60,000.

Memories
--------

===============  ===============  =============  ==========================================
Instance         Macro            Size (um)      Contents
===============  ===============  =============  ==========================================
cap_z0, cap_z1   fakeram_256x64   16.72 x 42.00  z of pairs 0 to 511, and of 512 to 1023
cap_y0, cap_y1   fakeram_256x64   16.72 x 42.00  y of pairs 0 to 511, and of 512 to 1023
sums             fakeram7_128x64  16.72 x 21.60  Correlation sums, then the factorization
coef             fakeram7_64x28   14.63 x 6.00   Shadow and last-good sets of every probe
===============  ===============  =============  ==========================================

=========  ===================================  ======================================
Memory     Address                              Word
=========  ===================================  ======================================
Capture    Pair n in macro pair ``n[9]``, word  Even pair in [31:0], odd pair in
           ``n[8:1]``                           [63:32], each ``{I, Q}``
sums       Arithmetic, Sums memory map          One part of one sum, sign-extended
coef       ``{probe[1:0], set, index[2:0]}``    ``{re[13:0], im[13:0]}``
=========  ===================================  ======================================

In ``coef`` set 0 is the shadow set and set 1 the last-good set. The active
sets are flops. Every macro is single-port and is reached only through its
wrapper, which registers the read data beside the macro, so read data is
ready two cycles after the read. The capture macros are written only during
the capture and read only during the check and the accumulation. ``sums`` is
used by the correlator and then by the solver, and ``coef`` only by the
update controller, which serves commands and the swap one at a time. No macro
therefore has two users at once.

The macros' Liberty views are typical only (0.70 V, 25 C). Every timing
figure through a macro (218 ps read, 50 ps setup and hold) is therefore an
estimate, and the constraints derate the macros by 10%. The kit ships no
simulation model for fakeram7_128x64 and fakeram7_64x28, so the project has
behavioural models of its own with the macros' pin names. It also models
fakeram_256x64 itself, because the kit's model ORs the write data into the
stored word, where the project's model writes it plainly. Note that the
project's models, unlike the kit's, do not corrupt the array when the address
or the write enable is unknown, so a simulation does not flag such an access.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 GHz) and ``fb_clk`` (122.88 MHz, 8.138 ns) are asynchronous.
Both run at 100 MHz in scan shift. ``fb_clk`` clocks only the feedback side:
the input register with the gap flag, the FIFO's storage and write pointer,
and its synchronizers.

===============================  =============  ==========================================
Signal                           Direction      Structure
===============================  =============  ==========================================
FIFO write pointer               fb_clk to clk  4-bit Gray code, ``sync_bits``
FIFO read pointer                clk to fb_clk  4-bit Gray code, ``sync_bits``
FIFO data, 8 x 33 flops          fb_clk to clk  Read only where the synchronized write
                                                pointer shows the entry written
``rst_n``                        Port to both   ``reset_sync`` in each domain
``fb_rst_n``                     Port to both   ``reset_sync`` in each domain
Feedback side's released reset   fb_clk to clk  ``sync_bits``, then ``fb_live``
===============================  =============  ==========================================

Nothing else crosses. The alignment registers are held and read in the core
domain.

Every crossing, and every path from a reset port into the first stage of a
synchronizer, has ``set_max_delay -ignore_clock_latency`` of one core period
(1.0 ns) with ``set_false_path -hold``. The bound keeps consecutive values of
a Gray pointer apart at its synchronizer, and makes an entry's data settle at
least a core cycle before the read side can select it, since the pointer
needs two more core edges. The hold check is dropped because the two clocks
have no fixed phase. No clock groups are set, so any other path between the
clocks is timed at the worst phase and shows up as a violation.

Resets
~~~~~~

Both resets are active low. Each is synchronized on both edges into each
clock domain by a ``reset_sync``, a two-flop synchronizer followed by one
more flop. The last flop gives the domain's reset, and the second gives an
early copy one cycle ahead. No flop has an asynchronous reset, since the
kit's scan flops have none.

=================  ============  ==========  =========================================
Synchronizer       Reset         Clock       Output and use
=================  ============  ==========  =========================================
``u_rst_core``     ``rst_n``     clk         ``rst`` for the core, and the early copy,
                                             which clears ``s_axis_tready``
``u_fb_rst_core``  ``fb_rst_n``  clk         ``fb_rst_core``, which holds the FIFO's
                                             read side, ends a capture and masks
                                             ``fb_live``
``u_fb_rst_fb``    ``fb_rst_n``  fb_clk      Feedback side
``u_rst_fb``       ``rst_n``     fb_clk      Feedback side
=================  ============  ==========  =========================================

The feedback side's reset ``fb_rst`` is the OR of the last two, registered.
It also holds the FIFO's write side. Its release is synchronized back into
the core and, while ``fb_rst_core`` is low, shown as ``STATE.fb_live``. The
FIFO's read side is held by ``rst`` or ``fb_rst_core``.

``s_axis_tready`` is a plain register, cleared by the early copy of the core
reset one cycle before ``rst`` takes effect. No beat is taken into a register
in reset, and no reset path reaches the port.

The synchronizers give these latencies. The later edge applies when the
port changes within the first edge's setup window and the first flop
resolves to the old value.

==========================  ===========================  ===================
Signal                      Follows the port after the   Time after the port
==========================  ===========================  ===================
Early copy of ``rst``       2nd or 3rd ``clk`` edge      1 to 2 ns
``rst``, ``fb_rst_core``    3rd or 4th ``clk`` edge      2 to 3 ns
``fb_rst``                  4th or 5th ``fb_clk`` edge   24.4 to 32.6 ns
==========================  ===========================  ===================

A reset held alone or together with the other has these effects. What they
show at the ports is given in the Feldspar-DPD interface (Resets).

=============  ==========================================================
Reset held     Effect
=============  ==========================================================
``rst_n``      Every core register that has a reset takes its reset
               value, including the pipeline's valid flags, the status
               queue, the configuration registers, the active sets and the
               update sequencer. The feedback side is held too, so the FIFO
               is cleared on both sides and ``fb_live`` falls
``fb_rst_n``   The feedback side and the FIFO's read side are held, so the
               FIFO is cleared on both sides and ``fb_live`` falls. An
               update in the quiet wait or the capture ends with reason 6.
               The later update phases and the forward path go on
Both           As ``rst_n``. After the release, updates are accepted once
               ``fb_live`` is set, which needs both resets released
=============  ==========================================================

Minimum lengths
~~~~~~~~~~~~~~~

A reset must last long enough for three things. Each synchronizer must see
it, which any pulse longer than a period of its clock ensures. Each register
with a reset must take it, which happens at the first edge of the domain's
reset, because the clock gates are open during reset. And the FIFO's two
pointers must be cleared together, which sets the figure.

The read side enters reset 2 to 3 ns after a reset port falls, and the write
side 24.4 to 32.6 ns after, so the read side is always first. The read side
is also held while ``fb_live`` is low, that is, from the time the core sees
the feedback side enter reset until it sees it leave. Once ``fb_live`` has
fallen, the read side can restart only against a write pointer that was
cleared, so both pointers start together.

The reset must therefore last until ``fb_live`` has fallen, or the read side
could leave reset for a few cycles against the old write pointer, take stale
entries, and accept an UPDATE that the feedback side then breaks off. The
write side holds pointer zero one ``fb_clk`` edge after ``fb_rst`` rises, at
most 5 x 8.138 = 40.7 ns after the port fell, and ``fb_live`` falls within
three more ``clk`` edges, by 43.7 ns. The core leaves reset at least 2.0 ns
after the port rises. For a reset held low for L the condition is

``L + 2.0 >= 43.7``, so ``L >= 41.7 ns``.

The same condition holds for ``fb_rst_n``, whose core copy follows the port
with the same 2 to 3 ns.

============  ======================  ========  ============================
Reset         Minimum length          Time      The other domain sees
============  ======================  ========  ============================
``rst_n``     48 ``clk`` cycles       48.0 ns   5 or 6 ``fb_clk`` edges
``fb_rst_n``  6 ``fb_clk`` cycles     48.8 ns   48 or 49 ``clk`` edges
============  ======================  ========  ============================

Both leave about 6 ns of margin. Five ``fb_clk`` cycles (40.7 ns) would
not be enough. The condition also holds for the two resets together,
because the read side is held while either core copy is asserted and the
write side while either feedback copy is.

In ``test_mode`` each ``reset_sync`` passes its port straight to both of its
outputs, so that the tester controls reset. ``fb_rst`` still passes its one
register.

Scan and clock gating
---------------------

Every flop is a scan flop. The chains are stitched by location after global
placement into 16 chains of at most 700 flops. Chains 0 to 14 hold the
``clk`` flops, up to 10,500. Chain 15 holds only the ``fb_clk`` flops, about
320 (the FIFO's 8 x 33, the input register, the pointers and the
synchronizers), so no chain crosses between the clocks. No chain ends on the
first stage of a synchronizer, because that flop would then drive the route
to a ``scan_out`` pin and lose resolution time. Shift runs at 100 MHz on both
clocks.

Clocks are gated through the ``clock_gate`` wrapper around the kit's LVT
integrated clock gate, with its test enable on ``scan_en``, so every gate is
open in shift. Each functional enable is ORed with the domain's reset, so
that the flops behind a gate take the synchronous reset even when their
function would keep the gate shut. Gates cover the forward pipeline stages,
which load once a sample, the delay lines and the active sets, the capture,
each correlator lane and the solver.

The flow's own constraints leave ``scan_en`` and ``test_mode`` free. The
timer then passes clock edges through the gates, so that the flow times the
shift paths and repairs their hold. Only the sign-off modes hold the two by
case analysis (0 in func, 1 in shift). Note that the flow then also times the
path from ``rst_n`` through the synchronizers' bypass to every reset input at
the core period, which sign-off never does, and may add buffers to the reset
tree for it.

Floorplan
---------

The core is a rectangle of 1.3:1, width to height. It is sized so that the
standard cells of the scan netlist and the macros fill 56% of it, with each
flop counted at the size of its scan flop. From the first synthesis of the
complete RTL (run place-1):

============================================  ===========
Item                                          Area (um2)
============================================  ===========
Standard cells, synthesized netlist           7,231.9
Growth of 8,626 flops to scan flops           628.8
4 x fakeram_256x64, 16.72 x 42.00 um          2,809
fakeram7_128x64, 16.72 x 21.60 um             361
fakeram7_64x28, 14.63 x 6.00 um               88
Total                                         11,118.6
Core at 56%                                   19,855
============================================  ===========

The core is then 160.650 x 123.660 um (2,975 sites by 458 rows, 19,866
um2). The die is the footprint that integration places, so the die is
held to 1.3:1, and the core only follows. South and north margins of 2.16
um, eight rows and 45 M4 tracks, keep the pins of macros placed flush with
the core edge on track. West and east margins of 53 sites (2.862 um) make
the die 166.374 x 127.980 um (21,292 um2), 3,081 sites wide, which is
exactly 1.3 times its height. The first outline had margins of 2.16 um on
every side, a die of 164.970 x 127.980 um (1.289:1), and was widened after
a review of the signed-off layout found that only its core was 1.3:1. The
core straps keep their die positions and the macro straps their tracks.
This outline is fixed at RTL freeze, and the specification's goal holds
the die to at most 21,300 um2. The plan's
estimate had been 6,500 um2 of standard cells and a core of about 150.5 x
115.8 um.

Macros
~~~~~~

The macros' pins are on their west edge, on M4, so a macro is placed R0
(pins west) or MY (pins east) and never rotated. All six stand on the south
edge, placed flush with the core edge. From west to east:

==========  ======  ==========================================================
Instance    Orient  Place
==========  ======  ==========================================================
``coef``    MY      South-west corner, next to the update controller
(solver)            About 10 um between ``coef`` and ``sums``, which face it
``sums``    R0      East of the solver
(FIFO)              The FIFO and the ``fb_`` pins, west of the capture row
``cap_z0``  MY      West end of the capture row
``cap_y0``  R0      Across a 10 um channel from ``cap_z0``
``cap_z1``  MY      Halo to halo with ``cap_y0``
``cap_y1``  R0      Across a 10 um channel from ``cap_z1``, on the east edge
==========  ======  ==========================================================

The capture row takes 4 x 16.72 + 2 x 10 + 2 x 2 = 90.9 um of the width
and 42 um, plus its halo, of the height. Each channel (10 x 42 = 420 um2)
holds only the interface of the two macros that face it, namely 128 read
register flops and the hold buffers of 148 inputs, about 740 at five an
input. At the kit's SDFHx1 and BUFx2 sizes that is about 100 um2, a quarter
of the channel. Along the south edge the west part then
has 160.65 - 90.9 - 2 - 14.63 - 10 - 16.72 - 2 = 24.4 um left for the FIFO and
the 35 ``fb_`` pins.

The read sequencer, the feedback basis generator and the lanes sit in a band
just north of the capture row. At the plan's average of 0.13 um2 a cell
(6,500 um2 for about 50,000 cells), the correlator's 7,500 cells with one
lane need about 1,740 um2 at 56%, a band about 19 um deep over the row
(about 30 um with two lanes). The forward path runs west to east across the north
part of the core, from the input register at the west pins to the output
register at the east pins, with the convolver in the middle. The solver
extends north from between ``coef`` and ``sums``, and the configuration
registers and the update controller sit in the south-west corner.

Every macro has a 2 um halo. Flush placement leaves no short row beside a
macro on the core edge. A soft blockage over the top 8 um of each channel
keeps general logic out of the channel's mouth, while the interface cells can
still be placed there.

Pins
~~~~

======  =====  ==========================================================
Edge    Pins   Ports
======  =====  ==========================================================
West    38     ``s_axis_*``, in the north half
East    37     ``m_axis_*``, in the north half, above the capture row
South   35     ``fb_*``, between ``sums`` and the capture row
North   36     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
               ``scan_in``, ``scan_out``
======  =====  ==========================================================

Power and layers
----------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps across the
core, M7 straps sparse enough to leave most M7 tracks to signals, and an M8
and M9 mesh. The supply pins of the block are on M9. The macros' M4 power
pins are joined by M5 straps over each macro. The strap pitches are set in
the power grid script and are checked by the static IR analysis.

Static IR drop is at most 2% of the supply on each rail, which is 14 mV at
the typical corner (0.70 V) where the grid is analyzed. The limit is the
block's own share, since the chip adds its own drop above the M9 pins.
Sign-off adds the specification's 3 mW for each macro on top of the power
that the SRAM views give for the workload's activity, so the macros carry
more than 18 mW. In the release 1.1 run the original closure drew 53.03 mW
on the workload, of which 34.94 mW was the six macros and 18.09 mW the
standard cells (5.94 mW sequential, 9.38 mW combinational and 2.77 mW in
the clock tree), and the IR analysis carried all of it. The macro figure
rests on typical-only views, so it is an estimate.

Signals use M1 to M7, and the router starts at M2. The clock uses M4 to M7.
M8 and M9 carry only power. The macros block M1 to M4, so signals cross them
on M5 to M7 between the straps.

Timing budget at SS
-------------------

A register-to-register stage at SS has about 800 ps for logic and wire:

==============================================  =======
Item                                            ps
==============================================  =======
Clock period                                    1,000
Setup uncertainty                               -30
Setup of the capturing flop                     -25
Clock to output of an LVT scan flop             -84
5% derate, data path and unshared clock path    -60
Logic and wire                                  800
==============================================  =======

The clock-to-output and derate figures are approximate, the first taken at
the clock slew that the tree gives at SS. Every multiplier has two stages. An SRAM read (218 ps in the typical view,
240 ps with the 10% derate) is registered next to the macro. Each SRAM input
needs about 50 ps of hold delay at every corner. That comes to about 2,000
hold buffers, about five for each of the 405 macro inputs (74 on each
capture macro, 73 on ``sums`` and 36 on ``coef``). The original closure keeps
at least 30 ps of setup slack at SS, for the late kit update.

The ports are budgeted from the mean clock arrival at their registers, and
the port registers stay within 30 ps of it.

======================================  ==========================  ======
Port path                               Budget                      ps
======================================  ==========================  ======
Transmit in, pin to register            1,000 - 400 - 30 - 25       545
``s_axis_tready`` and transmit out      1,000 - 550 - 30 - 84       336
Feedback in, pin to register            8,138 - 3,700 - 250 - 25    4,163
======================================  ==========================  ======

The output budget runs from the register's clock pin to the port and
includes its clock to output. These are before derate. The transmit ports have no logic between pin and
register, so the budgets hold only the buffers and the route.

Flops and clock gates are LVT, because synthesis and the layout bar the RVT
and SLVT sequential cells. Combinational cells take the threshold voltage
that synthesis and the layout's repair choose for timing and area, from LVT,
RVT and SLVT alike, and most come out RVT. The original closure's final
netlist holds 34,917 RVT cells (63%), 16,108 LVT (29%, every flop and clock
gate among them) and 4,191 SLVT (7.6%) of 55,216. SLVT is held to at most
35% of the cells by ``check-targets``.

Late kit update
---------------

After the first closure the kit's late update is taken by ECO. The RTL and
the flow scripts stay as they are, so that ``make`` still rebuilds the first
closure, and the ECO is a chain of layout scripts on its final database.
Flops and clock gates are LVT from the start, so the ban on SLVT sequential
cells was expected to find no instance, and the 30 ps of setup slack kept at
SS is for the raised capacitance and the rebuilt cells.

Kit copy
~~~~~~~~

The late kit update is taken by ECO on a copy of the installed ASAP7
platform, which ``make kit`` writes to ``build/kit_update/kit/`` with the
platform's own file names. The flow runs on it unchanged: you set
``FLOW_PLATFORM=build/kit_update/kit`` for the stage. The copy is written
again whenever the writer or a file of the installed platform changes.

Every Liberty file and cell LEF of the platform is filtered, in each
threshold voltage including the SRAM one. The cell GDS, the KLayout
technology files, the cell models and the other platform files are copied
unchanged, so the GDS still holds the layouts of the banned cells. The
DFHV2X flip-flops have a LEF but no Liberty, so the rule cannot judge them
and they are kept. No stage of the flow reads their LEF.

Banned cells
~~~~~~~~~~~~

A yield finding bars two kinds of cell:

- every SLVT sequential cell, which is every cell whose Liberty holds an
  ``ff``, ``latch``, ``statetable`` or ``clock_gating_integrated_cell``
  group or attribute (flip-flops, scan flops, latches and clock gates);
- every AOI and OAI cell, in every threshold voltage, with three
  transistors in series in its pull-down or its pull-up network.

An AOI or OAI cell is a single-stage complex gate, so its function is the
complement of an AND-OR expression of its inputs. The writer computes each
cell's truth table from its Liberty function. A cell whose function falls in
every input, and that is neither an inverter, a NAND nor a NOR, is taken as
an AOI or OAI gate. Its pull-down network conducts where the complement is
true, so the longest series chain of that network is the largest prime
implicant of the complement, and that of the pull-up network is the largest
prime implicate. A cell is banned where either depth is 3 or more. This is
the stricter reading of a three-input stack, so both readings are met.
AOI21 and AOI22 keep a depth of 2 in both networks and stay.

The SLVT sequential library of each corner is left with no cells. It is kept
as a library with its header and templates, so that the flow and sign-off
read the same list of files as before. OpenSTA reads it as a library of no
cells, and the layout stages skip it with a warning. Note that a
``set_dont_use`` pattern that names this library then matches nothing.

The table below is written by ``eco/kit_update.py`` from the installed
Liberty. The depths are those of the pull-down and pull-up networks.

=============  ==========  ====================  =========  =======
Cell           Kind        Flavours              Pull-down  Pull-up
=============  ==========  ====================  =========  =======
A2O1A1Ixp33    AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
A2O1A1O1Ixp25  AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI211x1       AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
AOI211xp5      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
AOI221x1       AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
AOI221xp5      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
AOI222xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
AOI311xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI31xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
AOI31xp67      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
AOI321xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI322xp5      AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI32xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
AOI331xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI332xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI333xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
AOI33xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
O2A1O1Ixp33    AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
O2A1O1Ixp5     AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
OAI211xp5      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
OAI221xp5      AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
OAI222xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          2
OAI311xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI31xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
OAI31xp67      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
OAI321xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI322xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI32xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
OAI331xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI332xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI333xp33     AOI or OAI  LVT, RVT, SLVT, SRAM  3          3
OAI33xp33      AOI or OAI  LVT, RVT, SLVT, SRAM  2          3
DFFASRHQNx1    flip-flop   SLVT                  -          -
DFFHQNH2V2Xx1  flip-flop   SLVT                  -          -
DFFHQNH2V2Xx2  flip-flop   SLVT                  -          -
DFFHQNH2V2Xx3  flip-flop   SLVT                  -          -
DFFHQNV2Xx1    flip-flop   SLVT                  -          -
DFFHQNV2Xx2    flip-flop   SLVT                  -          -
DFFHQNV2Xx3    flip-flop   SLVT                  -          -
DFFHQNV4Xx1    flip-flop   SLVT                  -          -
DFFHQNV4Xx2    flip-flop   SLVT                  -          -
DFFHQNV4Xx3    flip-flop   SLVT                  -          -
DFFHQNx1       flip-flop   SLVT                  -          -
DFFHQNx2       flip-flop   SLVT                  -          -
DFFHQNx3       flip-flop   SLVT                  -          -
DFFHQx4        flip-flop   SLVT                  -          -
DFFLQNx1       flip-flop   SLVT                  -          -
DFFLQNx2       flip-flop   SLVT                  -          -
DFFLQNx3       flip-flop   SLVT                  -          -
DFFLQx4        flip-flop   SLVT                  -          -
DHLx1          latch       SLVT                  -          -
DHLx2          latch       SLVT                  -          -
DHLx3          latch       SLVT                  -          -
DLLx1          latch       SLVT                  -          -
DLLx2          latch       SLVT                  -          -
DLLx3          latch       SLVT                  -          -
ICGx1          clock gate  SLVT                  -          -
ICGx2          clock gate  SLVT                  -          -
ICGx2p67DC     clock gate  SLVT                  -          -
ICGx3          clock gate  SLVT                  -          -
ICGx4          clock gate  SLVT                  -          -
ICGx4DC        clock gate  SLVT                  -          -
ICGx5          clock gate  SLVT                  -          -
ICGx5p33DC     clock gate  SLVT                  -          -
ICGx6p67DC     clock gate  SLVT                  -          -
ICGx8DC        clock gate  SLVT                  -          -
SDFHx1         flip-flop   SLVT                  -          -
SDFHx2         flip-flop   SLVT                  -          -
SDFHx3         flip-flop   SLVT                  -          -
SDFHx4         flip-flop   SLVT                  -          -
SDFLx1         flip-flop   SLVT                  -          -
SDFLx2         flip-flop   SLVT                  -          -
SDFLx3         flip-flop   SLVT                  -          -
SDFLx4         flip-flop   SLVT                  -          -
=============  ==========  ====================  =========  =======

Cells that are not banned
~~~~~~~~~~~~~~~~~~~~~~~~~

The non-inverting AO and OA cells and the AND, OR, NAND and NOR cells are
no AOI or OAI cells, so the rule does not ban them, even where a network of
theirs has a depth of 3 or more. An AO or OA cell is an AOI or OAI stage
followed by an inverter, and an AND or OR cell is a NAND or NOR stage
followed by an inverter. The table lists these cells with the depths of
their first stage. The inverting majority gate (MAJI) and the AOI21, AOI22,
OAI21 and OAI22 cells keep a depth of 2 and stay.

=========  ========  ====================  =========  =======
Cell       Kind      Flavours              Pull-down  Pull-up
=========  ========  ====================  =========  =======
AND3x1     AND       LVT, RVT, SLVT, SRAM  3          1
AND3x2     AND       LVT, RVT, SLVT, SRAM  3          1
AND3x4     AND       LVT, RVT, SLVT, SRAM  3          1
AND4x1     AND       LVT, RVT, SLVT, SRAM  4          1
AND4x2     AND       LVT, RVT, SLVT, SRAM  4          1
AND5x1     AND       LVT, RVT, SLVT, SRAM  5          1
AND5x2     AND       LVT, RVT, SLVT, SRAM  5          1
AO211x2    AO or OA  LVT, RVT, SLVT, SRAM  2          3
AO221x1    AO or OA  LVT, RVT, SLVT, SRAM  2          3
AO221x2    AO or OA  LVT, RVT, SLVT, SRAM  2          3
AO222x2    AO or OA  LVT, RVT, SLVT, SRAM  2          3
AO31x2     AO or OA  LVT, RVT, SLVT, SRAM  3          2
AO322x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO32x1     AO or OA  LVT, RVT, SLVT, SRAM  3          2
AO32x2     AO or OA  LVT, RVT, SLVT, SRAM  3          2
AO331x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO331x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO332x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO332x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO333x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO333x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
AO33x2     AO or OA  LVT, RVT, SLVT, SRAM  3          2
NAND3x1    NAND      LVT, RVT, SLVT, SRAM  3          1
NAND3x2    NAND      LVT, RVT, SLVT, SRAM  3          1
NAND3xp33  NAND      LVT, RVT, SLVT, SRAM  3          1
NAND4xp25  NAND      LVT, RVT, SLVT, SRAM  4          1
NAND4xp75  NAND      LVT, RVT, SLVT, SRAM  4          1
NAND5xp2   NAND      LVT, RVT, SLVT, SRAM  5          1
NOR3x1     NOR       LVT, RVT, SLVT, SRAM  1          3
NOR3x2     NOR       LVT, RVT, SLVT, SRAM  1          3
NOR3xp33   NOR       LVT, RVT, SLVT, SRAM  1          3
NOR4xp25   NOR       LVT, RVT, SLVT, SRAM  1          4
NOR4xp75   NOR       LVT, RVT, SLVT, SRAM  1          4
NOR5xp2    NOR       LVT, RVT, SLVT, SRAM  1          5
OA211x2    AO or OA  LVT, RVT, SLVT, SRAM  3          2
OA221x2    AO or OA  LVT, RVT, SLVT, SRAM  3          2
OA222x2    AO or OA  LVT, RVT, SLVT, SRAM  3          2
OA31x2     AO or OA  LVT, RVT, SLVT, SRAM  2          3
OA331x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA331x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA332x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA332x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA333x1    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA333x2    AO or OA  LVT, RVT, SLVT, SRAM  3          3
OA33x2     AO or OA  LVT, RVT, SLVT, SRAM  2          3
OR3x1      OR        LVT, RVT, SLVT, SRAM  1          3
OR3x2      OR        LVT, RVT, SLVT, SRAM  1          3
OR3x4      OR        LVT, RVT, SLVT, SRAM  1          3
OR4x1      OR        LVT, RVT, SLVT, SRAM  1          4
OR4x2      OR        LVT, RVT, SLVT, SRAM  1          4
OR5x1      OR        LVT, RVT, SLVT, SRAM  1          5
OR5x2      OR        LVT, RVT, SLVT, SRAM  1          5
=========  ========  ====================  =========  =======

Raised wire capacitance
~~~~~~~~~~~~~~~~~~~~~~~

Wire capacitance is raised on M1 to M3 by 10% and on M4 to M7 by 6%.
Resistance is unchanged, and M8 and M9 are unchanged.

====================  ==================
Layer                 Capacitance factor
====================  ==================
M1                    1.10
M2                    1.10
M3                    1.10
M4                    1.06
M5                    1.06
M6                    1.06
M7                    1.06
Signal wire estimate  1.0732
Clock wire estimate   1.06
====================  ==================

The signal wire estimate of ``setRC.tcl`` is an average over the layers, so it
takes the factor of the signal layers (M2 to M7) weighted by their
capacitance. The clock tree is routed on M4 to M7.

In the extraction rules every coupling and fringe value of a wire on each
layer is scaled in every table (OVER, UNDER, DIAGUNDER and OVER with UNDER).
The resistance tables are copied as they are.

``make check-kit-rc`` extracts the final layout with the installed and the
raised rules and fits the rise of each net's wire capacitance to the
fractions of its wire length on M1 to M3 and on M4 to M7, by least squares
over the nets of 0.1 fF or more. Each fitted rise must lie within 0.3 points
of its factor, the rise of the total wire capacitance must lie between the
two, and the total wire resistance must not change. The tolerance covers the
capacitance that a net takes from wires of other nets on the next layer,
which is scaled by that layer's factor. ``make check-kit-rc-fault`` runs the
same check on an unscaled copy of the rules and must see both rises fail.

ECO steps
~~~~~~~~~

``make kit-update`` runs the steps below, each into its own folder under
``build/kit_update``. A step runs again only when the content of one of its
inputs changes, the kit copy included. Timing sessions read one corner each,
since a session with several corners can give the fast corner slow delays.

====  ==========  ==============================================================
Step  Folder      Work
====  ==========  ==============================================================
1     before      Time the start database on extracted wires with the raised
                  rules, at SS, TT and FF in ``func`` and ``shift``
2     swap        Take out the fill, note every cell and signal pin of the
                  start, and swap each banned sequential cell to its LVT twin
3     replace     Rebuild each banned AOI or OAI cell from allowed cells at its
                  place
4     repair      Repair slew, load, setup and hold at SS and FF with the clock
                  trees held, then pad hold into the reset synchronizers under
                  the scan shift constraints
5     final       Legalize with every unchanged cell locked, route the changed
                  nets, repair antennas, fill, check the router's report,
                  wiring, supplies and macros, and write the GDS
6     after       Time the result as in step 1
7     record      Count the changed instances by kind and write the timing
                  before and after
====  ==========  ==============================================================

A banned AOI or OAI cell is replaced by an AND-OR stage with two
transistors in series, followed by a NOR2 that takes the last OR input. Both
new cells keep the banned cell's threshold voltage and stand at its place
until legalization. Before each replacement the script evaluates the new
cells' Liberty functions over every input value against the banned cell's
logic, and stops on any difference (``make kit-update-fault`` gives it a
NOR2 that reads B twice and requires it to stop).

==========  ==========================  =====================================
Banned      Logic                       Replacement
==========  ==========================  =====================================
AOI211      ``!((A1*A2)+B+C)``          AO21 of A1, A2 and B, then NOR2 with C
AOI221      ``!((A1*A2)+(B1*B2)+C)``    AO22 of A1, A2, B1 and B2, then NOR2
                                        with C
==========  ==========================  =====================================

The repair runs with every clock net, every cell that drives one, every
register and every macro set dont_touch, so that the clock trees keep their
cells, places and sinks. It keeps 10 ps of setup margin at SS and 5 ps of
hold margin at FF, and pads only ends that miss the margin. Legalization
locks every cell that the start holds with the same master, place and
orientation, so only new and resized cells move. The wires of each net whose
pins changed or moved are removed and routed again, and a clock net among
them stops the step.

ECO targets
~~~~~~~~~~~

The ECO's sign-off configuration includes the specification's limits
unchanged and reads the result with the kit copy's LEF, Liberty and
extraction rules, so every target of the specification is judged under the
raised capacitance at SS, TT and FF. Its equivalence check compares the
result with the first synthesis whose banned instances are rebuilt by the
same recipes (``make kit-update-synth``), because the kit copy has no view of
the banned cells.

=====================================  =============================================
Target                                 Check
=====================================  =============================================
No banned instance                     ``check-eco`` counts the final DEF's
                                       instances of every banned cell, and
                                       sign-off reads the layout with views
                                       that no longer define them
Outline, ports, pins and pin order     [frozen] ``outline``, ``ports``,
unchanged                              ``pins`` and ``pin_order``, and
                                       ``check-eco`` for each port's net and
                                       each pin's shapes
Macros at their start places           ``check-eco``: each macro's master,
                                       status, location and orientation
Power grid unchanged                   [frozen] layers V7, M8, V8 and M9, and
                                       ``check-eco`` for every supply wire and
                                       via on every layer
Clock trees unchanged                  [frozen] ``clock_tree``
ECO stays small                        Goals on the [frozen] figures, three
                                       times the change (below)
Every target met, raised capacitance   Every other sign-off check
=====================================  =============================================

``check-eco-fault`` runs ``check-eco`` on three damaged copies of the
result (one banned instance of the start put back, one macro moved by ten
sites, one M7 strap removed) and requires each to fail on its own target
alone. The clock trees hold only LVT buffers, clock gates and flops, so the
[frozen] clock tree has no exception.

The size goals are three times what the change needs. The change rebuilds
six banned instances as 12 cells, and 35 nets lie on their pins or between
the two cells of a pair. The goals are therefore at most 36 cells added, 18
removed, 18 resized, 36 moved and 105 nets routed again. The change itself
added 12 cells, moved and resized none, and routed 36 nets again (run
kit-update-1), and a run that disturbs many more cells than the change fails
the goals.

Sign-off reads the [frozen] start with the same LEF files as the result, and
the kit copy's LEF no longer defines the banned cells, so the first
closure's final DEF cannot be read as it is. ``make eco-frozen-start``
writes a copy without its six banned instances and their pins on nets, and
[frozen] starts from that copy. None of them lies in the clock trees, the
pins or the supply layers that [frozen] compares. Their replacements count
as added cells, and the removed instances are not counted. ``check-eco``
reads the original DEF. [frozen] keeps neither ``logic`` nor ``placement``,
because the replacement changes gates and legalization moves neighbours, so
function rests on sign-off's equivalence and RTL checks, and moves on the
goal.

Functional ECO
--------------

Release 1.1 changes the function of the routed kit update by ECO: replies
leave in command order, and CMD_ERROR returns the reported beat whole (see
the interface description, Reply order and Release 1.0). The frozen RTL,
the scripts of both earlier closures and their results stay as they are.
The change is a patch against the frozen RTL, and one against the frozen
testbench, which ``make functional-sources`` applies to copies under
``build/eco2/src``.

RTL change
~~~~~~~~~~

===============  =============================================================
Unit             Change
===============  =============================================================
``stream_rx``    A register ``reply_wait`` keeps the decoder's reply while the
                 update controller owes one (``cmd_valid`` or the
                 controller's ``ctrl_owes``). The reply is raised when
                 nothing is owed, and ``tready`` is held low while a reply
                 waits. ``cmd_flags`` carries bits [21:16] of the stored
                 command
``update_ctrl``  ``ctrl_owes`` is high in TAKE and READ, and in COPY, LOAD and
                 APPLY of a command but not of the swap. The status word to
                 the queue ORs ``cmd_flags`` into bits [21:16] when the head
                 holds CMD_ERROR, the only code of the controller with bit 30
                 set
===============  =============================================================

The OR stands after the status registers, so that the patch needs no
decode of the controller's refusal in the routed netlist. It reads the
decoder's command register, which keeps the refused command until the next
command beat is taken, two cycles after the error is raised at the earliest,
because ``tready`` is low until the controller takes the command. The path
runs from the command register to the queue's entries in one cycle and is
timed as any other.

Netlist edit
~~~~~~~~~~~~

The routed netlist is edited by ``eco/patch.tcl``, a scripted edit written
from the patch and checked by equivalence with the patched RTL. The
reference is the synthesis of the patched RTL with the kit copy
(``make functional-synth``), which sign-off's equivalence check reads.
Registers keep their names, so the edit finds its inputs by register name
and reads each register's value as the complement of its QN net. The old
input nets of the reply register and of ``tready`` already hold the decoder's
raise and ``tready``'s pacing, so the edit keeps them and adds only the
new terms.

===========================  ======================================  =====
Function                     Cells                                   Count
===========================  ======================================  =====
``ctrl_owes``, owed and its  XOR2, AND2, OR2, NAND2, NOR2, NOR2,      8
complement                   NAND2, AND2
Reply wait register          SDFHx1 on the reply register's clock     2
                             leaf and scan enable, and an INV after
                             it in the chain
Raise, wait and ``tready``   NOR2 for the waiting reply outside       5
                             reset, NOR2 for the reply ready, NOR2
                             for the raise, NOR2 for the wait, OA21
                             for ``tready``
CMD_ERROR bits [21:16]       One OA21 a bit, between the data          6
                             register and its four entry gates
Total                                                                21
===========================  ======================================  =====

The new flop joins scan chain 6 right after the reply register, whose
place and clock leaf it shares. Chain 6 grows from 553 to 554 flops, still
within the 554 of the longest chains. The inverter after it keeps the bits
of the rest of the chain as they were, so ``scan_out`` still repeats
``scan_in`` as many cycles later as the chain is long. ``make
functional`` then repairs, routes and times the result with the kit
update's own scripts (``eco/repair.tcl``, ``eco/route.tcl``,
``eco/time.tcl``), in ``build/eco2``. The route step's clock-net guard
allows only the leaf that the patch names.

Size goals
~~~~~~~~~~

The goals are three times what the patch needs: it adds 21 cells, rewires
pins of 27 existing cells (two register inputs, one scan input and 24 entry
gates), touches 45 nets and removes no cell. The functional ECO's
configuration therefore allows at most 63 cells added, none removed, 81
resized, 144 moved (three times the 48 cells added or rewired) and 135 nets
routed again.

The [frozen] start is the kit update's final DEF, which the kit copy's LEF
reads as it is. The configuration keeps ports, pins, pin order, outline,
the clock tree and the supply layers V7 to M9. The reply register's clock
leaf gains one sink, the new flop.


Compact derivative
------------------

Release 1.2 adds a derivative of the block: release 1.1's function (the
frozen RTL with the functional ECO's patch applied, as ``make
functional-sources`` writes it) in a smaller die, for an emulator that
carries four instances of the block and pays for its die by area. It is a
new closure from synthesis on, not an ECO: the level ``feldspar_dpd_compact``,
configuration ``signoff/feldspar_dpd_compact.toml``, build folder
``build/compact/`` and ``make compact``. The clocks, modes, ports and pin
order stay as released. The three released closures stay as they are.

The derivative is built on the kit update's copy of the kit
(``build/kit_update/kit``) from synthesis on: synthesis reads its filtered
Liberty, and placement, the clock tree, routing and extraction use its
raised wire capacitance and extraction rules. No banned cell can be chosen,
since the copy's Liberty holds none, and every layout stage checks its saved
database against the kit's list of banned cells before it writes it. The
layout runs from the released scripts, with the derivative's settings in
``flow/compact.tcl``, which ``flow/settings.tcl`` reads over its own when
``FLOW_VARIANT`` is ``compact``.

Area
~~~~

The outline is derived from the derivative's own synthesis on the kit copy,
by the definition that ``check-targets`` uses: the standard cells of the
scan netlist, counted on the floorplan's DEF with each flop as its scan
flop, and the macros, over the core.

==============================================  ===========
Item                                            Area (um2)
==============================================  ===========
Standard cells of the scan netlist              7,842.5
Macros (4 x 702.2, 361.2, 87.8)                 3,257.9
Total                                           11,100.4
Core at 62.0%                                   17,904
==============================================  ===========

The die keeps the released margins: eight rows south and north (2.16 um),
which keep the pins of macros flush with the core's edge on track, and 53
sites west and east (2.862 um), which keep every strap offset of the power
grid as released. The die is held to 1.3:1 by site count, as before. With
R rows the die is 0.27 R + 4.32 um high and the nearest whole number of
sites to 1.3 times that wide. Over the row counts near 17,904 um2 of core:

=====  ==============  =================  ========  ===========
Rows   Core (um)       Die (um)           Start     Die (um2)
=====  ==============  =================  ========  ===========
433    151.848 x       157.572 x 121.230  62.5%     19,102
       116.910         (1.2998:1)
434    152.226 x       157.950 x 121.500  62.2%     19,191
       117.180         (1.3000:1)
435    152.604 x       158.328 x 121.770  61.9%     19,280
       117.450         (1.3002:1)
=====  ==============  =================  ========  ===========

With R rows, 1.3 times the die height is 6.5 R + 104 sites, so every odd
row count falls on a half site, two widths are equally near and the rule
fixes no die (433 and 435 rows above show one of the two). Only an even row
count gives a die of exactly 1.3:1. The derivative takes 434 rows, the even
count nearest to 62.0%: a core of 2,819 sites by 434 rows (17,838 um2, 1.2991:1) at 62.2%,
and a die of 2,925 sites by 121.500 um, exactly 1.3:1, of 19,191 um2. That
is 9.9% below the 21,292 um2 of release 1.0, and the configuration holds
``die_area_um2`` to it as a goal.

Macro row
~~~~~~~~~

The data flow is the released one, so the order of the row stays: ``coef``
in the south-west corner next to the update controller, the solver between
``coef`` and ``sums``, the feedback FIFO and the ``fb_`` pins between
``sums`` and the capture row, and the two capture pairs in the east under the
correlator's band. What changes is the room between them. The row is placed
from the core's edges by ``flow/floorplan.tcl``:

==========  ======  ==================  ===================================
Instance    Orient  x (um), from die    Room
==========  ======  ==================  ===================================
``coef``    MY      2.862 to 17.492     Pins east, facing the solver
(solver)            17.492 to 27.486    10 um, as released
``sums``    R0      27.486 to 44.206    Pins west, facing the solver
(FIFO)              46.206 to 62.152    15.9 um between halos (24.4 um
                                        released)
``cap_z0``  MY      64.152 to 80.872    Pins east, into channel 0
(channel)           80.872 to 90.882    10.0 um
``cap_y0``  R0      90.882 to 107.602   Pins west, into channel 0
``cap_z1``  MY      111.618 to 128.338  Halo to halo with ``cap_y0``
(channel)           128.338 to 138.348  10.0 um
``cap_y1``  R0      138.348 to 155.068  On the core's east edge
==========  ======  ==================  ===================================

The capture row keeps its 90.9 um, its 10 um channels and its 8 um soft
blockages over the mouths, because each channel holds the interface of the
two macros that face it and that does not shrink with the core. Net of the
two halos a channel leaves 6.0 x 42 um (252 um2) for cells, and the
interface (128 read register flops and the hold buffers of 148 inputs,
about 101 um2) fills 40% of it. The solver's gap stays at 10 um for the same reason: it
holds the ``coef`` and ``sums`` interfaces. The whole loss of width, 8.4 um,
falls on the FIFO's room, which the flow still requires to be 8 um or
more. The FIFO's 321 flops on ``fb_clk`` (scan chain 15) take 117 um2 as
scan flops (0.3645 um2 each), and with their logic about 173 um2, which at
62% needs about 280 um2. The 15.9 um room holds that in a band about 17.5
um deep, lower than ``sums`` with its halo (23.6 um) and far lower than
``cap_z0`` (42 um), and the rest of the feedback capture unit can spread
west over ``sums``.

The band above the capture row shrinks from 79.7 to 73.2 um of height
(117.18 - 42 - 2). The correlator is 1,615.6 um2 in the derivative's
synthesis, and 1,722 um2 with its 1,456 flops as scan flops, so at 62% it
needs about 2,780 um2, a band about 31 um deep over the 90.9 um row. The forward path still runs west to east
across the north part, now 152 um long instead of 161.

Coefficients and capture reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient fanout to the multipliers stays inside the convolver: the
active sets are flops on its west side, stage 6 copies a sample's set into
the duplicated coefficient register beside the multipliers, and the
``coef`` SRAM in the south-west corner is read only by the update
controller (shadow and last-good sets), so no multiplier path reaches a
macro. The wide nets that remain are the active sets' select and the basis
terms to the multipliers; the placement's repair buffers them, and the
tree stage's repair times them at SS with its 40 ps margin.

Each capture SRAM's read data is registered next to the macro, in its
channel, and the read sequencer and the correlator's basis sit in the band
just north of the row, as released. The read path (218 ps in the typical
view, 240 ps with the 10% derate, both estimates from the typical-only
view) therefore crosses only the channel, whose
width is unchanged, and the sequencer's address and enable nets cross the
8 um mouth. The ``sums`` interface faces the solver across the 10 um gap.

Pins
~~~~

The edges and the pin order stay as released; only the room on each edge
changes.

======  =====  =====  =================  ====================  ===========================
Edge    Pins   Layer  Room (um)          A pin                 Ports
======  =====  =====  =================  ====================  ===========================
West    38     M4     60.75, north half  1.60 um, 33 tracks    ``s_axis_*``
East    37     M4     60.75, north half  1.64 um, 34 tracks    ``m_axis_*``, above the
                                                               capture row (42 um)
South   35     M5     15.9               0.46 um, 9.5 tracks   ``fb_*``, between ``sums``
                                                               and ``cap_z0``
North   36     M5     157.95             4.39 um, 91 tracks    ``clk``, ``rst_n``,
                                                               ``scan_en``, ``test_mode``,
                                                               ``scan_in``, ``scan_out``
======  =====  =====  =================  ====================  ===========================

M4 and M5 tracks are 0.048 um apart. The south edge is the tight one, with
one pin in 9.5 tracks against one in 14.5 released. The feedback paths have
4,163 ps of budget (Timing budget at SS), so the pins' spread costs no
timing that matters.

Power grid
~~~~~~~~~~

The grid is the released one, re-derived for the outline: M1 and M2 rails,
M5 straps at 2.16 um, M6 at 4.32 um, M7 at 21.6 um, and the M8 and M9 mesh
of 1.6 um pairs at 10.8 um, with the block's supply pins on M9. The strap
offsets count from the die's west edge, which stands where it did relative
to the core, so every vertical strap keeps its released position over the
first 152 um and the last strap falls where the narrower core ends. The
first M8 pair is again centred on ``coef``. Over the new outline there are
11 M8 pairs across 117.2 um of core height (12 released) and 14 M9 pairs
across 152.2 um of width (15 released). The macros keep their M5 straps
and ``coef`` its own M6 and M7 up to the M8 pair.

The workload's power is the released one, since the function and the
cells are the same: 53.0 mW at TT in release 1.0's sign-off, of which
34.9 mW is the macros (the SRAM views' own power and the 3 mW that sign-off
adds for each macro, see Power and layers) and 18.1 mW the standard cells.
The standard cells stand 11% denser (17,838 um2 of core against 19,866),
so their current per strap rises by about that much, while the macros'
current enters the M5 straps over each macro as before. The capture row
moves 8.424 um west against the die-fixed straps: the M7 straps (from 7.56
um at 21.6 um) cross ``cap_z0``, ``cap_y0`` and ``cap_z1`` at 72.36, 93.96
and 115.56 um, while ``cap_y1`` (138.348 to 155.068 um) has none over it
and reaches the M7 strap at 137.16 um, 1.2 um west, through the M6
straps. The macros' own M5 straps stand 0 to 6 nm off the M5 tracks, where the
released macros' stood 6 to 18 nm off. Release 1.0 read
1.35% of drop; the derivative is expected near 1.5%, under the
specification's 2% on each rail. Sign-off's IR analysis on the final
layout decides it, and it read 1.35% in run compact-2, as released,
because the worst point is the same: ``coef``'s supply pin at (10.18, 5.28)
um, in the south-west corner, which the smaller core leaves with the same
macro and straps.

Timing and buffering room
~~~~~~~~~~~~~~~~~~~~~~~~~

The timing budget at SS (Timing budget at SS) is unchanged, and the
derivative is built on the updated kit from the start, so the raised
capacitance is in every stage's timing rather than taken afterwards. On
the released layout the kit update cost 10.4 ps of setup at SS (59.9 to
49.5 ps, run kit-update-1), which the derivative's repair absorbs with its
margins. The settings that follow the stages are the released ones except
where the table says:

======================================  ==========  ==========
Setting                                 Released    Derivative
======================================  ==========  ==========
Synthesis aim                           950 ps      950 ps
Placer's target density                 0.65        0.72
Tree stage's repair, setup margin       40 ps       40 ps
Tree stage's repair, hold margin        5 ps        5 ps
Scan inputs' own hold margin            none        15 ps
Routed repair, setup and hold margins   35, 2 ps    35, 2 ps
Routing adjustment on M2 to M7          0.15        0.15
======================================  ==========  ==========

Synthesis aims at 950 ps as released. The placement is judged at SS with
scan flops, clock gates, the setup uncertainty and the platform's wire
estimate in, and must be within 5% of the period (50 ps) before the tree
is built; global routing must leave no overflow before detailed routing.
Shorter wires across the smaller core help the forward path; the risk is
the buffering room.

The released closure grew from 56.0% at the start to 59.6% at the end:
taps, port buffers, repair, the clock tree and the hold buffers took 3.6
points. At 62.2% the same growth ends near 66%. The hold margin on the scan hops (below) adds a BUFx2 (0.073
um2) on each hop that it pads: a point for a third of the 8,600 hops, and
3.5 points if every hop needs one, so the derivative is expected to end
between 67% and 70%, and the count is read from the tree stage's report. The placer's target density rises from 0.65 to 0.72 to stand
above the start. The soft blockages over the mouths and the halos keep
their rooms as released.

Hold on the scan hops
~~~~~~~~~~~~~~~~~~~~~

Runs signoff-5 and eco2-1 found every worst hold endpoint at FF on a direct
scan hop, a flop's QN straight into the next flop's scan input with no cell
between, at +6.5 ps. The derivative gives the scan inputs a hold margin of
their own in the tree stage's repair: after the general hold repair, each
scan input whose hold slack is under 15 ps at SS or FF, the two corners
that the stage times, gets a BUFx2 (RVT) ahead of it, in up to three
rounds. The functional paths keep the
released margin of 5 ps, so no functional path loses time to it. The aim
is at least 10 ps of hold at FF in sign-off in both modes. The routed
repair pads hold into the reset synchronizers under the scan shift
constraints, as for every closure (``flow/eco.tcl``).

Clock trees
~~~~~~~~~~~

The trees are built as released: one tree each for ``clk`` and
``fb_clk`` from their north pins, with the SRAMs' clock pins taken off
before the tree is built and hung two levels above the leaf of each macro's
read register, so that a macro is clocked with the registers it talks to.
The capture macros' clock pins lie at the top of their west or east edges,
inside the 8 um mouths. The tree is built for 55 ps of slew at SS on
estimated M5 wires, which gave 35 ps at TT released, against the
specification's 60 ps at TT, and the raised capacitance on M4 to M7 adds
about 6% to the wires' share of it. The port registers must stay within 30
ps of the mean arrival, and the transmit-in and transmit-out registers now
stand 152 um apart instead of 161. ``check-clocks`` measures slew, skew and
the port registers' spread at every corner and mode on the final layout.

Rule for threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops and clock gates are LVT, since synthesis and layout bar the RVT and
SLVT sequential cells (and the kit copy has no SLVT sequential cell left).
Combinational cells take the threshold voltage that synthesis and repair
choose for timing, from LVT, RVT and SLVT alike, with SLVT at most 35% of
the cells (``check-targets``). The scan hops' delay buffers are RVT, for
their delay.

ECO-ready base
--------------

Release 1.3 prepares the compact derivative for tape-out. A fix after
tape-out is cheapest as a change in the metal and via layers alone, on
cells that are already in the base layers. The base therefore carries
spare cells in islands over the core, and a revision byte that such a
change can set. It is a new closure from synthesis on: the level
``feldspar_dpd_spare``, configuration ``signoff/feldspar_dpd_spare.toml``,
build folder ``build/spare/`` and ``make spare``. Function, kit copy,
outline, ports, pin edges, pin order and macro row are release 1.2's, and
the settings in ``flow/spare.tcl`` are read over the compact derivative's.
The four released closures stay as they are.

The function is release 1.1's with one more patch, ``eco/revision.patch``
(Revision byte below), which ``make spare-sources`` applies to a copy of
the RTL after release 1.1's patch. Nothing that the ports show changes, so
the testbench runs unchanged. Figures below marked spare-place-1 come from
the base's recorded placement and its layout, and those marked study from
the scan-hop study of release 1.2's placement, both in
``runs/spare-place-1.rst``.

Spare mix
~~~~~~~~~

The fixes that this design can need after tape-out are in its control
logic: the packet decoder, the reply order, the update controller, the
capture sequencer and the solver's control. Such a fix adds a term to a
decode, a condition to an enable or a state bit, or a register stage. The
spares give each of those from the nearest island:

============  ======================  ======  =====  ===================================
Kind          Cell (LVT)              Island  Total  Serves
============  ======================  ======  =====  ===================================
NAND2, NOR2   NAND2x1, NOR2x1         2 each  116    Decode terms, any function in two
AND2, OR2     AND2x2, OR2x2           1 each  58     Enables and qualifiers without
                                                     inversion
XOR2, XNOR2   XOR2x1, XNOR2x1         1 each  58     Compares, parity, polarity fixes
AOI21, OAI21  AOI21x1, OAI21x1        1 each  58     Set and clear terms of a state bit
AOI22, OAI22  AOI22x1, OAI22x1        1 each  58     Two-way selects, sum of two terms
2-1 mux       AO22x1 (with an INV)    1       58     Data select; the kit has no MUX2
INV           INVx1                   2       116    Polarity, the mux's select
Buffer        BUFx2, BUFx4            1 each  58     Repeating a moved net, fanout
Flop          SDFHx1                  2       116    A register stage, a state bit
Tie           TIELOx1                 1       58     Holds the island's inputs
============  ======================  ======  =====  ===================================

The flop has only an inverted output (QN), so the usual fixes are counted
with it:

- A state bit with an enable and a synchronous reset: NOR2 of the enable
  and QN gives the hold term, AOI21 of the enable, the new value and that
  term gives the complement of the next state, and a second NOR2 with the
  reset gives the data input. That is one flop, two NOR2 and an AOI21, all
  in one island.
- A new decode term of up to four inputs: two NAND2 and a NOR2, or with
  the AOI and OAI cells, in one island.
- A two-bit field, or a mux on a bus bit beside a state bit, takes a
  second island. ``check-spares`` reports the distance to the second
  nearest spare of each kind (below).

Gates are LVT because a fix runs through the wire to an island and back,
and the speed of LVT pays for that wire on paths of the 1 ns clock. Flops
are LVT as every flop of the design. No cell is on the kit's banned list:
the AOI and OAI cells have stacks of two transistors, and the flop is LVT.
There is no spare clock gate. A metal-only change cannot rebalance a clock
tree, so a new gated branch would hang off the built tree without
balancing, and a fix that needs a new enable is made with a spare flop and
the gates on its data input instead.

An island holds 19 spares and its tie, 176 sites or 2.57 um2, in three
rows at most 3.6 um wide. The 58 islands hold 1,102 spares and 58 ties,
148.8 um2, 1.7% of the standard cells' area at the end (8,700 um2 in
spare-place-1).

Islands and map
~~~~~~~~~~~~~~~

The islands stand on a grid of 10 columns by 7 rows over the core, 15.22
by 16.74 um apart, each centred on its grid place. Of the 70 places, 16
would cover a macro, its halo or a channel's soft blockage and are left
out. The grid's columns fall on the capture row's two channels and on the
FIFO's room, so those get islands of their own. The islands are placed
with the floorplan, before any other cell, and are fixed there.

The feedback clock's registers lie in the FIFO's room. In spare-place-1,
314 of the 321 are in its band south of 30 um (FIFO write side and
capture), and the seven reset synchronizer flops of ``fb_clk`` stand
beside the core's own at 57 to 65 um. Each of the four lowest grid places
in the FIFO's column (up to 60.7 um) therefore gets a second island 6.5 um
west of it whose spare flops are on ``fb_clk``. That makes 54 islands on
``clk`` and 4 on ``fb_clk``.

The largest distance from a register to the nearest spare, measured
between cell centres along the axes, in spare-place-1:

============================  =============  ====================
Spare                         Nearest (um)   Second nearest (um)
============================  =============  ====================
Each gate kind                21.4 to 22.2   28.8 to 29.7
Flop on ``clk``, from a       21.4           22.4
``clk`` register
Flop on ``fb_clk``, from an   17.5           18.0
``fb_clk`` register
============================  =============  ====================

``check-spares`` measures these on the final layout and fails above 25 um
for any kind. It also requires every unit with 100 registers or more to
hold an island inside the box of its registers (5th to 95th percentile in
each axis). The smaller units are the macro wrappers, the capture bank
select and the synchronizers, whose boxes are narrower than an island; the
check lists each with its distance to the nearest island, 20.8 um at most
in spare-place-1. The spare map, a hand-off view written by ``make``
(``feldspar_dpd_spares.tsv``), lists every spare by instance name with its
cell, location, orientation, island and clock domain.

Tie-offs and protection
~~~~~~~~~~~~~~~~~~~~~~~

Every input of an island's gates, and each spare flop's data input, is on
the island's one TIELOx1. With its inputs low no gate floats and no output
moves. The tie drives 40 pins, 35.2 fF of input capacitance at SS and under 1 fF
of wire inside the island, under the TIELOx1's limit of 46 fF. The gates' outputs are
left open. A fix cuts an input from the tie net and wires it in the metal
layers.

The gates, the ties and the tie nets are marked dont-touch, so that no
repair, resizing or buffer removal can reach them, and every spare is
placed FIRM. The islands are made in the floorplan stage, and the flow runs
no repair of tie fanout. Each layout stage compares every spare with the
floorplan's list before it saves its database, and fails on any
difference: cell, place, orientation and FIRM status for all, the tie on
every gate input and on each flop's data input, and no load on a gate's
output. A spare flop's scan input and output belong to its chain and are
not compared.

Spare flops
~~~~~~~~~~~

A spare flop is clocked from the start: its clock pin is on the root net of
its domain before the tree is built, so the tree drives it as one more
sink. A later metal-only change then uses it without adding a clock sink
or moving a tree buffer. The cost is 116 clock pins of 0.49 fF, about 28
uW at TT, plus the flops' internal clock power and the tree that reaches
the islands. In run spare-2 the clock power is 2.83 mW against release
1.2's 2.39 mW and the sequential power 6.17 against 5.95 mW, with 678 tree
buffers against 416: the tree reaches 58 fixed places and is built for 48
ps (Settings below), so the spare flops cost about 0.66 mW, 1.2% of the
block, far above their pins' own 28 uW.
The flops are not marked dont-touch, because the tree builder does not
take a dont-touch sink and the routed repair pads their scan inputs. The
stage check guards their cell and place instead.

SDFHx1 has no reset. A fix that needs a reset builds it as the design's
own registers have it, synchronously, on the data input (Spare mix above).

The spare flops are stitched into the scan chains like every other flop,
by location, with their scan enable on ``scan_en``. A flop that a fix
later uses is then already in a chain, and its register is tested by
shift and capture without another change. Spare flops are kept off a
chain's end, as a synchronizer's first stage is, so that a fix can make
any of them one. The chains grow by 116 flops (1.3%).

The spare gates' inputs are tied, so their faults cannot be detected. An
island has 56 gate and tie pins, each with two stuck-at faults, and its
flops' data inputs cannot be seen stuck at 0: 114 faults an island, about
6,600 in all with the eight unused revision ties. The final netlist has
about 215,000 pins, about 430,000 stuck-at faults, so fault coverage falls
by about 1.5 points while test coverage, which leaves untestable faults
out, does not. These are estimates from pin counts: the project runs no
ATPG.

Sign-off's equivalence check pairs no spare flop with an RTL register: it
proves the design with its registers free, and the spare flops feed only
the scan chains, which ``scan_en`` = 0 holds off. Their data inputs are
tied, so no timing endpoint is left unconstrained by them.

Revision byte
~~~~~~~~~~~~~

The ID register reads 0xFD500001, and its low byte is the revision. The
patch moves the revision from a constant to ``revision_ties``, a wrapper
of tie cells like the clock gate and SRAM wrappers. Each of its eight bits
has a TIEHIx1 and a TIELOx1, and the bit's net goes to the one that the
parameter selects (0x01), so the value read is unchanged. The RTL marks
all 16 cells dont-touch for synthesis, which keeps the unused half.

The floorplan stage places the 16 ties as one FIRM row at 34.5, 53.0 um,
where the ID register's read logic stood in a first placement, with each
bit's high and low tie side by side (bit 0 high, bit 0 low, bit 1 high,
and so on). The ties and their eight bit nets are marked dont-touch. Every
stage checks that each bit's selected tie drives its loads and the other
drives nothing. A later metal-only change sets a revision by moving each
bit's net from one tie to the other, a wire of a few tracks.
``revision-metal`` makes that change for bit 3 in a copy of the final
netlist and proves it equal to the RTL with revision 0x09, while the
netlist as built must differ from that RTL (``revision-metal-fault``).

Power grid
~~~~~~~~~~

In release 1.2 the core's M7 straps are placed from the die's west edge,
at 21.6 um, and ``cap_y1`` has none over it: it is fed through the M6
straps from the strap at 137.16 um, 1.2 um west of it. The base gives
every macro but ``coef`` a grid of its own with two M7 pairs (VSS then VDD,
0.544 um straps 0.544 um apart, 1.632 um a pair) 8.64 um apart, centred on
the macro and with each strap's centre on an M7 track (0.016 um plus a
multiple of 0.064 um), with the M6 to M7 and M7 to M8 connections. The
first strap's centre from each macro's west edge:

==========  ======  =================  ===============
Macro       Orient  First strap (um)   From west edge
==========  ======  =================  ===============
``sums``    R0      30.992             3.506
``cap_z0``  MY      67.664             3.512
``cap_y0``  R0      94.352             3.470
``cap_z1``  MY      115.088            3.470
``cap_y1``  R0      141.840            3.492
==========  ======  =================  ===============

The core's M7 straps then stop at the macros' halos, each end on its own
net above a macro strap of the same net. ``coef`` keeps its own M6 and M7
grid and the core strap at 7.56 um. Release 1.2 read 1.35% of drop, worst
at ``coef``'s supply pin, and 8.42 mV on VSS at ``cap_y1`` (run
compact-2). Run spare-2 reads 1.35% at ``coef``'s pin again, which keeps
its grid, while the largest drop at ``cap_y1``'s pins falls from 8.06 and
8.42 mV to 2.68 and 3.01 mV on VDD and VSS, and at ``sums``'s from 8.0 to
4.9 mV.

Scan-hop padding
~~~~~~~~~~~~~~~~

Release 1.2 pads 2,948 scan hops with a BUFx2 (215 um2, 2.5% of its final
standard-cell area of 8,753 um2) to a hold margin of 15 ps. The study
timed every scan input of release 1.2's tree stage before the padding:

- Every padded hop is short at FF only. At SS the worst scan input has
  19.7 ps.
- A bare hop, with no wire and no skew, has 20.6 to 22.9 ps of hold at
  FF: SDFHx1's clock-to-QN of 27.2 ps or more, less the scan input's 6.6
  ps requirement. With the 10 ps hold uncertainty that is 10.6 to 12.9
  ps.
- Clock skew decides which hops fall under the margin. Between two leaf
  buffers the arrivals differ by 0 ps in the median, but the hold check
  sees -9.9 ps, because the 5% derate applies to the clock path below the
  last common point and the reconvergence credit covers only the common
  part. On one leaf it sees -0.3 ps. The stripe order of the chains makes
  59% of the hops cross leaves, and 2,200 of the 2,948 padded hops do.
- Hop length and position along the chain are not causes: a wire adds
  0.16 ps per um at FF, and the median padded hop is 1.3 um long.

The base therefore restitches each chain after the tree is built
(``flow/scan_reorder.tcl``). Each chain keeps its flops, its head and its
tail, so the scan pins, the end stage and the rule that keeps a
synchronizer's first stage off a chain's end hold as before. Inside it the
flops are grouped by clock leaf buffer. The groups follow one another in
the order of their mean position in the old chain, with the head's leaf
first and the tail's last, and each group is ordered by nearest neighbour
and left from its flop with the slowest clock-to-QN, since that hop
crosses leaves. The order of the groups does not follow the tree, so a
crossing between distant leaves can still need a buffer; in the study
such crossings were 847 of 8,627 hops. The setup and hold repairs then run
on the new order.

The padding keeps its 15 ps margin. A bare hop on one leaf would meet the
10 ps aim without it, but in release 1.2 sign-off read the worst scan hop
3.4 ps below the tree stage's margin (+11.6 ps in ``shift``, run
compact-2), after routing and extraction. A 12 ps margin would have left
that hop near 8.6 ps. ``check-clocks`` holds hold at FF to the 10 ps aim
in both modes on the final layout's extracted views.

==========================================  ============  ============
Tree stage                                  Stripe order  Leaf order
==========================================  ============  ============
Release 1.2's placement (study): padded     2,948         1,432
hops
Release 1.2's placement (study): design     11,921 um2    11,709 um2
area
Base (spare-place-1 and its trial without   3,192         1,993
the reorder): padded hops
Base: the tree stage's other hold buffers   2,968         868
Base: final design area                     12,183 um2    11,958 um2
==========================================  ============  ============

The leaf order costs 3.3% more global-route wire on release 1.2's
placement and no overflow. Besides the padding it saves most of the
general hold repair's buffers, which sit on scan inputs too: 3,299
buffers in all on the base, which is the 225 um2 of final area. Most of the hops that still need padding stay on one leaf,
where the launching flop's clock-to-QN sets the slack and no order helps.
The final chain order is listed in ``cts/chains.tsv``, which the scan
shift test of the final netlist reads.

Settings
~~~~~~~~

The base's layout settings are the derivative's except these:

======================================  ==========  ==============
Setting                                 Derivative  Base
======================================  ==========  ==============
Spare islands and revision row          none        58 islands, one
                                                    row of 16 ties
M7 straps over the macros               core grid   two pairs each
Chain order after the tree              stripe      by clock leaf
Tree built for slew at SS               55 ps       48 ps
Hold aim at FF held by check-clocks     none        10 ps
======================================  ==========  ==============

Built for 55 ps at SS, the base's tree left one clock gate at 60.8 ps at
TT, over the 60 ps that ``check-clocks`` holds every tree pin to, at the
end of a top net that crossed the core (run spare-1). Built for 48 ps, the
worst tree pin reads 49.3 ps at TT with the same skew, for 42 more tree
buffers.

The base's tree has 262 more buffers than the derivative's (678 against
416) and 0.45 mW more clock power at TT, measured at the end of each tree
stage with estimated wires and the sign-off workload's activity. One trial
of the base's tree stage with the 116 spare flops' clock pins taken off the
clock before the tree was built gave 691 buffers and 2.942 mW, against the
base's 678 and 2.949 mW. The spare flops' sinks therefore cost no tree
buffers and 0.007 mW, and their own 0.14 mW of clock pin power is counted
as sequential. The 48 ps slew target accounts for 42 buffers (636 at 55 ps
in run spare-1, the same placement), and the other 220 or so come with the
base's own synthesis and placement, 230 of the 262 under the 84 clock
gates, whose 7,727 sinks are the same in both. That part was not split
further (trial folder ``build/spare_rv19``, not kept in the project).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

==============================  ===========  ==============
Item                            Release 1.2  spare-place-1
==============================  ===========  ==============
Standard cells at the start     7,842.5 um2  7,950.1 um2
(spares and ties included)
Start                           62.2%        62.8%
Final design area               12,011 um2   11,958 um2
Final utilization               67.3%        67.0%
==============================  ===========  ==============

The base's own synthesis gives 7,801.3 um2 of standard cells before the
spares, 41.2 um2 less than release 1.2's, since synthesis of the patched
RTL with the revision wrapper comes out slightly differently. Without the
spares it would start at 62.0%, and the spares add 0.83 points. The leaf
order recovers more than the spares take by the end. ``check-targets``
holds the base to a start of 63% within a point.

Metal-only ECO
--------------

Release 1.4 makes the first change after tape-out on the spare-cell base,
as a change in the metal and via layers alone. It is the level
``feldspar_dpd_metal``, configuration ``signoff/feldspar_dpd_metal.toml``,
build folder ``build/metal/`` and ``make metal``, and it starts from the
base's final routed database, which ``make spare`` rebuilds exactly (its
record check passes). No cell is added, removed, moved or resized. The five
released closures stay as they are. Release 1.5's status queue repair
carries this change in its RTL, and the ECO's steps left the build: they
run at commit cfdc2df (`Status queue repair`_).

The change
~~~~~~~~~~

The change is review finding ER-5. In release 1.1 to 1.3, a REG_READ whose
reply waits in the packet decoder behind a reply that the update controller
owes returns the register as it was in the cycle after its argument beat.
A REG_READ of STATE sent straight after a COMMIT can thus leave after an
UPDATE_FAIL and still show the update running. In the new level the
decoder reads a waiting REG_READ again in every cycle of its wait, so its
reply carries the register as it stands in the cycle before the edge at
which the reply is raised. Without a wait that is the cycle after the
argument beat, as before. No beat is taken during a wait and no register
has a read side effect, so only STATE (its phase, probe, ``fb_live``,
``dropped`` and result fields) can change between the two reads, and every
other reply is as before. The interface description (Reply order) gives
the rule, its cases and the release 1.1 to 1.3 behaviour.

``eco/metal.patch`` holds the RTL change and sets the revision to 0x02. It
is applied to a copy of the RTL after release 1.1's patch and the revision
patch (``make metal-sources``), and the copy is synthesized on the kit copy
as the reference of the proofs (``make metal-synth``). In the RTL, the
decode of a REG_READ becomes

.. code-block:: systemverilog

   assign reply_reread = reply_wait & ~rx_stat_head[30] & ~beat;
   assign reg_read = (packet_done | reply_reread) & (cmd_op == OP_REG_READ) & register_known;

The read raises the status register's clock-gate enable and selects the
REG_DATA head and the register's value at its inputs, exactly as the first
read does. The three terms each have a purpose:

- ``reply_wait`` is a flop that is high from the edge after the argument
  beat to the edge at which the decoder raises its reply, so the read ends
  there and no second reply is raised.
- The reply held is a REG_DATA when bit 30 of the status head is low
  (REG_DATA is 0x80 and CMD_ERROR 0xC0), so a waiting CMD_ERROR (reasons 1
  to 3, an interrupted packet's two) is never read again.
- ``beat`` is low throughout a wait, since ``tready`` is held low from the
  argument beat on. The term keeps the read out of any cycle in which the
  decoder sees a packet's end or an error.

The operation and address are those of the command register, which holds
the REG_READ's command beat until the next command beat.

Worked through the routed netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the base's netlist the decode of a REG_READ is one AND5 gate. Its first
input is the packet's end, and the other four decode the command
register's operation and address. Its output reaches 12 loads: the status
register's data selects, its clock-gate enable and, through an INVx4 that
drives 34 more, the head's selects, the reply's ready term and bit 30 of
the head. The change puts an OR2 of the packet's end and the new term on
the AND5's first input, so every load sees the new decode, and builds the
new term from the flops' inverted outputs and the decoder's ``beat`` net:

==================  ===========  ==============================================
Spare               Cell         Connection
==================  ===========  ==============================================
``spare_c16_2``     NOR2x1       A = ``~reply_wait``, B = ``beat``
``spare_c16_4``     AND2x2       A = the NOR2, B = ``~rx_stat_head[30]``,
                                 output ``reply_reread``
``spare_c16_5``     OR2x2        A = the packet's end, B = ``reply_reread``,
                                 output to the AND5's first input
==================  ===========  ==============================================

All three come from island ``spare_c16`` at (39.2, 60.5) um, 3.6 um from
the middle of the decoder's status logic. No spare flop is needed. Each
spare's inputs are cut from the island's tie. The revision moves bits 0 and
1 to their other ties in the revision row (0x01 to 0x02, ID 0xFD500002):
the two ties of each bit swap nets, and the tie cells stay where they are.

The OR2 stands on the AND5's first input, not on its output, because
sign-off's ``equiv`` check compares each register's next state with the
synthesized netlist for every value of the other registers. Synthesis built
the status register's inputs on the knowledge that the decode is high only
for a REG_READ of a known register at a packet's end, and left the command
bits that such a command holds at zero out of the selects. The new term
therefore has to carry the same operation and address, and exclude a
decoded beat. Two earlier forms were tried and failed that check: the OR2
after the AND5 (20 data bits differ) and the term without ``beat`` on the
first input (39 bits of the head and data differ). The form above passes it.

=====================================  =====
Item                                   Count
=====================================  =====
Spare gates used                       3
Spare flops used                       0
Islands used                           1
Tie pins moved (revision bits 0, 1)    4
Nets with changed pins                 12
Cells added, removed, moved, resized   0
=====================================  =====

The twelve nets are the packet's end, the three new nets, the three nets
that gain a load (``~reply_wait``, ``beat`` and ``~rx_stat_head[30]``), the
island's tie net, and the four nets of the two revision bits.

Timing of the new wires
~~~~~~~~~~~~~~~~~~~~~~~

In the base, the worst setup path through the decode has 173.1 ps of slack
at SS, from the command register to the status register's clock-gate
enable. The new term starts at three flops whose other paths have more
than 650 ps of slack at SS. The shortest new hold path runs from
``rx_stat_head[30]`` through the AND2, the OR2, the AND5 and a data select
to the status register. The OR2x2 drives only the AND5's input. In run
metal-1 the worst setup path through the spares has +151.4 ps at SS (from
``in_valid`` through ``beat`` to the status clock gate's enable) and the
worst hold path +101.6 ps at FF, and the worst slack at every corner and
mode is the same before and after the change, so no hold or slew fix was
needed. Any such fix would use spare buffers and wire alone.

Frozen items
~~~~~~~~~~~~

Sign-off compares the final layout with the base's final DEF:

==================  ======================================================
Item                Reason
==================  ======================================================
``ports``,          The hand-off views keep release 1.3's ports, pins,
``pins``,           pin order and outline.
``pin_order``,
``outline``
``clock_tree``      No clock net, tree cell or sink changes.
``placement``,      A metal-only change: the same cells in the same places,
``base_layers``     filler and tap cells included. The flow adds no metal
                    fill.
Layers V4 to M9     The changed nets are routed on M2 to M4, so every layer
                    above M4 stays as the base has it, the power grid's
                    straps on M5 to M9 included.
==================  ======================================================

The netlist and its logic are not frozen, since the change is in the
netlist. No item has an exception. The changed nets get their global
routes on M2 to M4 alone, and only they are routed again. The grid's M1 and
M2 rails and its vias to M5 are special nets, and the level's own wiring
check (``make metal``) fails if any special net, or any signal net other
than the twelve, differs from the base's DEF. The layers that change are
listed from a layer-by-layer comparison of the base's and the level's GDS,
which lists none when run on the base against itself; the change is
expected to touch M1 to M4 and V1 to V3 at most, and any other layer fails
the comparison. In run metal-1 six masks changed: V1, M2, V2, M3, V3 and
M4.

Spares after the change
~~~~~~~~~~~~~~~~~~~~~~~

``spare_c16`` keeps two NAND2, one NOR2 and no AND2 or OR2.
``check-spares`` runs on the level's layout with the three used spares
taken out, and the level's spare map marks each spare free or used.

Verification
~~~~~~~~~~~~

- The testbench patch ``eco/tb_metal.patch`` expects ID 0xFD500002 and adds
  the run ``state_wait``, which drives a REG_READ of STATE waiting behind a
  COMMIT while an update ends with UPDATE_FAIL and with UPDATE_DONE, and
  waiting reads of other registers, against the testbench's model. It is
  seen to fail on the base's RTL (``metal-bench-fault``). Sign-off runs it
  with every other run on the new RTL and, in its gate simulation, on the
  final netlist.
- Sign-off's ``equiv`` and ``rtl`` prove the final netlist equal to the
  synthesis of the new RTL and to the RTL, and ``frozen`` compares the
  layout with the base's. The project's proof of the final netlist against
  the base's RTL must find the difference (``equiv-metal-fault``).
- A gate-level ID read on the final netlist reads 0xFD500002.
- Scan shift through every chain, four-state reset, clocks at every corner
  and mode, targets, banned cells, spare distance and the hand-off views
  are checked on the level as on the base.

Status queue repair
-------------------

In releases 1.0 to 1.4 the status queue holds four packets, and a run of
configuration beats that are each rejected, sent right after samples at
every input slot, can fill it, so that a status raised then, an update's
own among them, is lost. Input that the interface description allows must
lose no status, so release 1.5 repairs the 1.0 GHz line: the level
``feldspar_dpd_queue``, configuration ``signoff/feldspar_dpd_queue.toml``
(which includes the specification's locked limits unchanged), build folder
``build/queue/`` and ``make queue``. The released closures stay as they are.

Function
~~~~~~~~

The function is release 1.4's (the frozen RTL with ``eco/rtl.patch``,
``eco/revision.patch`` and ``eco/metal.patch``) with one change, the status
queue of six packets of ``eco/status.patch`` (`Status queue`_). The fast
grade carries the same RTL. The ID stays 0xFD500002, the revision that
release 1.4 and the fast grade read, so the ID does not tell this closure
from release 1.4. Every register, reply and timing in cycles but the
queue's depth is release 1.4's.

A metal-only change on release 1.4 cannot carry the repair. The two new
places add 131 registers to the transmit side, with their clock gates, a
six-way select of the head and a count register (694 cells in run
queue-1), where the base holds two spare flops in each of its 58 islands,
116 in all. The repair is therefore a new closure of the spare-cell base
from synthesis on, with the base's settings
(``flow/spare.tcl``) and release 1.4's revision ties (``flow/queue.tcl``):
the same outline, macro row, pins and their positions, power grid, spare
islands and constraints, at 1.0 GHz on the kit copy.

The metal-only ECO of release 1.4 is not a step of this closure. Its
scripts (``eco/metal.tcl`` and the layout steps and checks in
``eco/metal_eco.mk`` and ``tests/metal_eco.mk``) stay in the tree but
leave the build, and run at commit cfdc2df, release 1.4. Release 1.4's
RTL and testbench copies (``make metal-sources``) stay in the build, since
the repair and the fast grade are built from them.

Status queue
~~~~~~~~~~~~

The status queue holds six packets in both closures of release 1.5, the
status queue repair and the fast grade, where the closures of releases 1.0
to 1.4 hold four. A packet keeps its place until its data word is loaded into
the output register, and a status word is loaded at every edge at which no
sample is loaded and a packet waits. A configuration beat takes the slot of
a sample, but the output cycle that this frees comes 13 cycles later, and a
status needs two. Six places are the most that legal input needs at one
edge:

- A run of beats that each raise a status, one at every slot (single
  configuration beats with ``tlast``, each rejected with CMD_ERROR reason
  1), right after samples at every slot, gains a status word every two
  cycles for as long as the samples taken before the run still leave. Once
  they have left, the output loads a word in every cycle and the run raises
  one in every cycle, so the queue keeps what it gained for as long as the
  run lasts, up to three packets.
- A reply of the update controller and a reply of the packet decoder kept
  behind it are raised at consecutive edges (interface description, Reply
  order), which is one packet more than the run's pace. The run can follow
  them straight away: with a REVERT whose argument beat is taken at edge a,
  samples at the five slots from a + 4, and a single beat at a + 14, SET_DONE
  is raised at a + 15, that beat's CMD_ERROR at a + 16, and the next beat is
  taken at a + 17. Behind that pair the run builds four packets.
- The update's own status (UPDATE_DONE, UPDATE_FAIL or ALIGN_RESULT) is
  raised without a beat of the run to pay for it, and can be raised in the
  same cycle as a CMD_ERROR of the run. Four packets in the queue and two
  that enter at one edge need six places (with the REVERT above, a capture
  timeout T at a + 26 and single beats at every slot from a + 17 to T - 1).

``model/status_queue.py`` searches every input that the interface
description allows, edge by edge: at each slot nothing, a sample, a single
beat with ``tlast``, or a command beat, and in an open packet an argument
beat for the decoder with or without a reply, an argument beat for the
controller with its reply at r, r + 3, r + 12 or r + 20 or none, or a
sample that breaks the packet; decoder replies kept while the controller
owes one; and the update's status at any edge, one edge late where it meets
a reply of the controller. No input needs more than six places. Without the
update's status the most is five, and five also for single beats after
samples with no command for the controller, which is what a queue of four
drops. Well-formed packets alone need at most three, so the closures of
releases 1.0 to 1.4 lose a status only in a run of rejected beats, which is
their defect. Only cycles count here, so the figures hold at 1.0 GHz as at
the fast grade. The model's tests hold the depth in ``eco/status.patch`` to
the search.

The two places cost 128 flops with their clock gates, the six-way select of
the head and a count register, in the transmit side next to the output
register. The head is selected by comparing the read place with each place,
and the two unused codes read place 0, so that no select reaches past the
six places, whose value the language would leave to synthesis and the
equivalence proof could not follow.

Layout
~~~~~~

Figures in this section come from run queue-1 (``runs/queue-1.rst``). The
base's settings served unchanged: the layout ran its stages once each,
global routing ended without overflow and detailed routing without a
violation, and no path needed a change of RTL or of the settings.

=================================  ===============  ===============
Figure                             Base (spare-2)   Repair (queue-1)
=================================  ===============  ===============
Setup slack at SS                  +61.1 ps         +72.4 ps
Hold slack at FF                   +11.8 ps         +11.6 ps
Cells after synthesis              48,000           49,158
Cells placed, final                51,126, 55,895   52,371, 58,175
Starting, final utilization        62.8%, 67.0%     63.4%, 68.1%
Standard-cell area                 8,620 um2        8,815 um2
Power on the workload, TT          53.24 mW         53.39 mW
Static IR drop                     1.35%            1.35%
=================================  ===============  ===============

The queue adds 694 cells to the transmit side; the other units end with
1,586 more than the base's at the same registers, from the level's own
synthesis and repair. The worst setup path runs in the solver's
multiplier, and the worst hold is an input port's register at FF. The
spare islands are the base's (148.8 um2, 1.7% of the repair's
standard-cell area of 8,815 um2), and every register
lies within 22.0 um of a spare gate of each kind, 21.2 um of a spare flop
on ``clk`` and 18.8 um of one on ``fb_clk`` (``check-spares-queue``).

Verification
~~~~~~~~~~~~

- The testbench is release 1.4's (the locked patches with
  ``eco/tb_metal.patch`` and ``eco/tb_wait.patch``) with
  ``eco/tb_status.patch`` on top, which the fast grade also applies. It
  adds to ``cmd_error`` the three runs of rejected beats across an update's
  status (eight single beats from T - 11, five from T - 9, and the
  six-place input behind a REVERT), and ``state_wait``'s run of malformed
  beats from T - 30 to T + 10 now requires the UPDATE_FAIL 8 to leave and
  ``dropped`` to stay clear. The same testbench on release 1.4's RTL at
  1.0 GHz must fail in each of those runs on a lost status
  (``queue-bench-status-fault``). Sign-off runs every run on the RTL and, in
  its gate simulation, on the final netlist, with coverage and mutants.
- Scan shift through every chain, four-state reset, equivalence of the
  final netlist to the RTL, clocks at every corner and mode, targets,
  banned cells, spare distance, the hand-off against the base's and the ID
  read run on the level as on the base.

Fast grade
----------

An emulator variant carries four probes at 153.6 Msps each, 614.4 Msps in
all, through the same block. The forward path still takes one sample every
two core cycles, so the core clock becomes 1.2288 GHz (813.8 ps) and the
feedback clock 153.6 MHz (6.510 ns). The grade is a new tape-out base from
synthesis on: the level ``feldspar_dpd_fast``, configuration
``signoff/feldspar_dpd_fast.toml`` (which includes the grade's own locked
limits), build folder ``build/fast/`` and ``make fast``. The six released
closures stay as they are.

The function is release 1.4's: the frozen RTL with ``eco/rtl.patch``,
``eco/revision.patch`` and ``eco/metal.patch``, so the ID reads 0xFD500002,
with one change, a status queue of six packets in place of four
(``eco/status.patch``, see `Status queue repair`_). Ports, pin edges, pin order and
positions, outline, macros, the forward latency of 13 cycles and every other
register are release 1.4's. What differs is the queue, the clocks, the
constraints in ``constraints/fast``, two repair settings (a second setup
repair after the tree stage's hold repair, and the reset synchronizers'
routed hold target), and the testbench's two clock periods, its source
pacing and its runs of rejected beats.
Figures marked fast-place-0 and fast-place-1 come from the two trials in
``runs/fast-place-0.rst`` and ``runs/fast-place-1.rst``.

Timing budget
~~~~~~~~~~~~~

A register-to-register stage at SS has about 620 ps for logic and wire:

==============================================  =======
Item                                            ps
==============================================  =======
Clock period                                    813.8
Setup uncertainty                               -30
Setup of the capturing flop, worst data slew    -28
Clock to output of an x1 LVT scan flop          -74
5% derate on the data path                      -31
Derate on the unshared clock path (10% of 50)   -5
Skew between launch and capture                 -25
Logic and wire                                  621
==============================================  =======

The clock to output is the x1 scan flop's at the tree's slew (73.6 ps at SS
in the fast-place-1 layout; repair leaves x4 flops at 69 ps on the heaviest
loads). Setup is 15 to 28 ps by the data slew. The common part of the clock
paths gets its derate back (clock reconvergence pessimism), so only the
last 50 ps or so of each leaf are derated, and the skew is the tree's bound.
The repair in the flow aims 40 ps past the budget (``setup_margin``), which
is the routing and extraction margin.

The port budgets stay in nanoseconds, because the fabric, the DAC interface
and the observation receiver do not get faster. The constraints give each
port's delay against the clock pin of the register whose arrival is nearest
the mean arrival at all registers (``at_mean_arrival`` in
``constraints/ports_func.sdc``), and sign-off reads them the same way, so
the budgets hold the port registers' own clock to output and setup but not
the tree's insertion.

======================================  ==============================  ======
Port path                               Budget                          ps
======================================  ==============================  ======
Transmit in, pin to register            813.8 - 400 - 30 - 28 - 5       351
``s_axis_tready`` and transmit out      813.8 - 550 - 30 - 74 - 12      148
Feedback in, pin to register            6,510 - 3,700 - 250 - 28 - 5    2,527
======================================  ==============================  ======

The last term of each row is the derate on the port path and on the
register's unshared clock. Every transmit port has a register next to it
and no logic between: an input goes through its port buffer to the
register, and an output leaves the register's QN through an inverter and
the port buffer. In the fast-place-1 layout the worst output is
``s_axis_tready``: 73.6 ps of clock to output, 41.8 ps of inverter and
39.3 ps of port buffer, 155 ps of the 234 ps that the period leaves after
the 550 ps budget and the uncertainty, with 60.3 ps to spare after derate
(the flow's own timing of the final stage). The worst input,
``s_axis_tdata[19]``, takes 41 ps of port buffer and three hold buffers of
the 384 ps. The trial's one output over budget at placement
(``m_axis_tuser[1]``, -4.6 ps in fast-place-0) was the same three cells
before repair sized them. The port registers stay within 30 ps of the mean
arrival, which ``check-clocks-fast`` and sign-off's clocks check hold.

Trials and changes
~~~~~~~~~~~~~~~~~~

Both trials synthesized release 1.4's RTL unchanged at 813.8 ps on the kit
update's copy, with scan flops, clock gates, the 5% derate and the clocks'
uncertainty in, and timed the placement at SS in the functional mode's view
(``make fast-trial``). In the original closure's outline (fast-place-0) 43
ends missed before any timing repair: 34 in the convolver (worst -30.6 ps
at 17 levels, from a multiplier's ``second`` select through the partial
products into ``im_sum``), 8 in the basis generator (-15.0 ps at 12
levels, a square into the magnitude sum) and one transmit port. In release
1.4's outline (fast-place-1) two ends missed, both in the same multiplier
(-3.3 ps at 16 levels). After the tree stage's repair no end missed in
either, and the points that the earlier releases found tight stood as
follows (fast-place-1):

=======================================  ====================  ====================
Point                                    Placed                After the tree stage
=======================================  ====================  ====================
Correlator metric to ``corr_lag``        +13.7 ps, 20 levels   +77.9 ps
Accumulator add (one cycle)              +34.7 ps, 19 levels   +47.9 ps
SRAM reads into the correlator           +370.7 ps, 2 levels   +353.7 ps
Solver                                   +29.8 ps, 14 levels   +43.7 ps
Coefficient sets to the multipliers      +303.4 ps, 5 levels   +302.8 ps
Packet decoder and reply                 +87.0 ps, 12 levels   +171.0 ps
``s_axis_tready`` and transmit out       +8.2 ps, 4 levels     +40.4 ps
=======================================  ====================  ====================

After routing and extraction the flow's own worst setup slack at SS is
+36.9 ps on ``clk``, and sign-off's timing of that layout (before the
grade's testbench was complete) read +44.0 ps at SS and +13.9 ps of hold at
FF in the functional mode. No end is under the routing margin that the
trials could not recover, so no path calls for a change of RTL: the grade
adds no pipeline stage and no cycle for timing, and the forward latency
stays 13 cycles for every probe.

Had a path in the forward path stayed over budget, the specification's
fallback was a fourteenth stage, identical for every probe: a register
after the multipliers' first half, ahead of stage 6 where the set is
copied, which costs one cycle of latency, the flops of that stage and a
change of one number in the testbench, with the trial's path report as its reason.
A path in the correlator or the solver would have moved work around the
one-cycle accumulator add instead, at the cost of update cycles.

Throughput and input slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes one input beat every two core cycles, 1 / (2 x 813.8 ps)
= 614.40 Msps, and four probes offer 614.4 Msps, so at this grade every
input slot is a sample's. At 1.0 GHz the 500 Msps of slots left 1.7% spare
for configuration beats and for the delays that the quiet wait absorbs;
here nothing is spare. Every configuration beat takes a sample's slot, and
the sample stream falls one slot behind for good while all four probes
stream. The testbench's sample clock of 6.510 ns offers 614.44 Msps, a
little above what the block can take, so its source gives up a slot of the
probes outside the loop wherever a sample of an earlier tick still waits.

The specification's throughput goal, at least 614.4 Msps on the workload
(the testbench's ``throughput_msps`` with the sample clock at 6.510 ns), is
therefore out of reach for this function at this clock. The figure counts
the samples taken over the window's whole sample periods. In the workload's
window of 8,639 periods the block has 34,553.9 slots, 49 of which carry the
workload's configuration beats, so even a perfect host gets at most
613.53 Msps; without any beat the whole-period count alone gives
614.37 Msps, and 614.4 would need a window of at least 15,625 periods with
no configuration. The grade reads 613.34 Msps. The goal stays in the
configuration as the specification gives it, and its miss is listed in
``signoff/pending`` with this reason.

Status words at this clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade holds the status queue repair's queue of six packets (see
`Status queue repair`_), whose derivation counts cycles only and so holds at
this clock too, where samples fill every slot in normal operation.

The status words of the update controller take the core's copy of
``fb_rst_n`` in their data path, and in scan shift that copy is the port
itself, so their data pins need 40 to 80 ps of hold padding at FF. With the
six-place queue's netlist the padding left two of them 14.4 and 11.7 ps
over budget on the global routes, since the tree stage repaired setup
before hold. The grade's settings therefore repair setup once more after
hold (``setup_after_hold``), which leaves +29.7 ps at global route and
+37.7 ps in the flow's own timing of the final layout.

Constraints
~~~~~~~~~~~

The grade's constraints are the released ones with three changes. The
crossings into each domain (the FIFO's pointers and words, and the
feedback side's released reset) are bound to one fast core period,
813.8 ps, as the released ones are to one released period. The reset ports
reach only the first stage of each reset synchronizer, whose structure
sign-off's crossings check holds. Their bound stays at the released
1,000 ps: the wire to each first stage carries 7 to 9 delay buffers at SS
for hold in scan shift (``reset_hold_target``), and one fast core period
after the 400 ps input budget left -2.1 to +17.2 ps in the flow's own
timing of the original outline. Each domain sees the release on its own
edges after the synchronizer's two stages, so the bound does not move the
reset timing. Sign-off's sdc, constrained and exceptions checks pass with
it (fast-place-0's layout). The layout's own constraints bound the test
controls and the reset ports to the released 1,000 ps as well, since
sign-off holds the first constant in the functional mode and times both
only in scan shift.

The synchronizers' mean time between failures is not estimated here, for
this grade or the released ones, because the kit gives no metastability
figures for its flops.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.4's outline, 157.950 x 121.500 um (19,191 um2,
under the specification's 21,300) at 1.3:1, with its core of 2,819 sites
by 434 rows. The trial's netlist starts at 63.0% there (7,983.0 um2 of
standard cells with the spares and ties, and 3,257.9 um2 of macros), which
meets the specification's 56%, and ``check-targets`` holds the grade to a
start of 63% within a point. The original closure's larger outline was
tried first (fast-place-0, 56.7%): its longer wires left 43 ends over
budget at placement against 2, and its grid of islands missed the capture
channels, while both outlines ended within 1.2 ps of each other after
routing. The smaller die, the spare grid and the pin positions therefore
stay release 1.4's, and the grade's hand-off is compared with release
1.4's pin for pin.

Cells
~~~~~

==============  ============  ============  ============  ============
Unit            Base placed   Grade placed  Base final    Grade final
==============  ============  ============  ============  ============
Whole block     51,126        52,578        55,895        57,382
==============  ============  ============  ============  ============

The grade places 2.8% more cells than the spare-cell base, and finishes
with 1,487 more (2.7%) and an SLVT share of 6.1% against 4.3% (run
fast-3). Of that, 589 final cells are the queue's two places in the
transmit side; the faster clock accounts for the rest, the most in the
correlator, the basis generator and the update controller. Run fast-3's
record gives the counts by unit. No stage uses a banned cell.

Clock tree, power and IR
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as on the spare-cell base: slew at most 48 ps at SS,
skew at most 25 ps, the SRAMs on the register tree, the chains restitched
by clock leaf, and hold at FF aimed at 10 ps in both modes. The
specification holds the slew at every tree pin to 60 ps at TT, which
``check-clocks-fast`` checks at every corner and mode. The fast-place-1
trial's tree gave 224 ps of mean insertion on ``clk`` at SS, 29 ps of
skew and 50.5 ps of slew at SS.

The grid is the base's, with M7 straps over every macro, since the outline
and the macro row are. Power scales with the clock apart from leakage and
the 18 mW that sign-off adds for the macros. From release 1.4's 53.2 mW at
TT (18.3 mW of standard cells, 16.9 mW from the SRAM views and 18 mW
added), dynamic power times 1.2288 gives about 62 mW, or 1.17 times the
current, and the static drop of 1.35% at ``coef`` comes to about 1.6% on
each rail against the specification's 2%. These are estimates until
sign-off's power and IR checks measure them.

Spares and revision
~~~~~~~~~~~~~~~~~~~

The islands are the base's: 54 on ``clk`` over the core and 4 on
``fb_clk`` by the FIFO, 1,102 spares and 58 ties (148.8 um2). That is 1.7%
of the grade's final standard-cell area (8,808.9 um2, run fast-3), and
every unit of 100 registers or more holds islands. The spare flops are scanned and take part in the leaf restitch
like every other flop. On the grade's routed layout every register lies
within 22.2 um of a spare gate of each kind (AOI21 and OAI22), within
21.4 um of a spare flop on ``clk`` and within 18.0 um of one on ``fb_clk``
(``check-spares-fast``, run fast-3). The revision
ties stand at 34.5, 53.0 um with value 0x02.

Verification
~~~~~~~~~~~~

- The testbench patch ``eco/tb_fast.patch``, applied after the locked
  patches and ``eco/tb_wait.patch``, runs the core at 0.8138 ns and the
  sample clock at 6.510 ns and keeps every check. ``eco/tb_status.patch``
  on top adds runs of rejected beats across an update's status to
  ``cmd_error`` (the eight beats from T - 11, five from T - 9, and the
  six-place input behind a REVERT), and ``state_wait``'s run of malformed
  beats from T - 30 to T + 10 now requires the UPDATE_FAIL 8 to leave and
  ``dropped`` to stay clear. The same testbench on release 1.4's RTL must
  fail on each of these (``fast-bench-status-fault``). Sign-off runs all its
  runs on the RTL and, in its gate simulation, on the final netlist, with
  coverage and mutants.
- The latency goal is at most 14 cycles, the same for every probe, and one
  probe's update within 60,000 cycles; the grade gives 13 cycles and
  53,022 cycles.
- Scan shift through every chain, four-state reset, equivalence of the
  final netlist to the RTL, clocks at every corner and mode, targets,
  banned cells, spare distance, the hand-off against the base's (which
  release 1.4 kept) and the ID read run on the grade as on the base.
