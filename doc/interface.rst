Feldspar-DPD interface
======================

Feldspar-DPD takes four interleaved probe streams on one AXI4-Stream input,
predistorts each sample with its probe's active coefficient set, and sends the
result on one AXI4-Stream output. Configuration packets ride in-band on the
input, and status packets return in-band on the output. A feedback port takes
the observation receiver's samples for the indirect-learning update.

Ports
-----

=================  ===  =====  ======  =====  ===============================================================
Port               Dir  Width  Clock   Edge   Function
=================  ===  =====  ======  =====  ===============================================================
``clk``            in   1      -       north  Core clock, 1.0 GHz
``rst_n``          in   1      -       north  Core reset, active low
``s_axis_tdata``   in   32     clk     west   Sample (I in [31:16], Q in [15:0]) or configuration word
``s_axis_tuser``   in   3      clk     west   [1:0] probe of a sample, [2] marks a configuration beat
``s_axis_tlast``   in   1      clk     west   Last beat of a frame or of a configuration packet
``s_axis_tvalid``  in   1      clk     west   Beat offered
``s_axis_tready``  out  1      clk     west   Beat taken at this edge if ``tvalid`` is also high
``m_axis_tdata``   out  32     clk     east   Predistorted sample or status word
``m_axis_tuser``   out  3      clk     east   [1:0] probe, [2] marks a status beat
``m_axis_tlast``   out  1      clk     east   The sample's own ``tlast``, or the last beat of a status packet
``m_axis_tvalid``  out  1      clk     east   Beat present. There is no ``tready``
``fb_clk``         in   1      -       south  Feedback clock, 122.88 MHz, asynchronous to ``clk``
``fb_rst_n``       in   1      -       south  Feedback reset, active low
``fb_data``        in   32     fb_clk  south  Feedback sample (I in [31:16], Q in [15:0])
``fb_valid``       in   1      fb_clk  south  Feedback sample present
``scan_en``        in   1      -       north  Scan shift enable, 0 in functional operation
``test_mode``      in   1      -       north  Test mode, 0 in functional operation
``scan_in``        in   16     -       north  Scan chain inputs
``scan_out``       out  16     -       north  Scan chain outputs
=================  ===  =====  ======  =====  ===============================================================

Every input goes straight to a register and every output comes straight from
one. Samples and coefficients are two's complement. A sample is Q1.15 (full
scale is -1.0 to 1 - 2^-15).

Transmit input
--------------

``s_axis_tready`` is registered. After each beat that it takes, it is low for
at least one cycle, so the block takes at most one beat every two cycles. It
is also low while a configuration command waits for the update controller,
and while the core is in reset (see `Resets`_).

A beat with ``tuser[2]`` low is a sample of probe ``tuser[1:0]``. Samples of
the four probes may arrive in any order. ``tlast`` is carried to the output
with the sample and has no other effect.

Transmit output
---------------

Each sample leaves ``m_axis`` exactly 13 cycles after the edge at which the
input took it (the edge at which the input register loads it), whatever its
probe. ``m_axis_tuser[1:0]`` and ``m_axis_tlast`` are those of the sample.

Status packets use the cycles in which no sample leaves. A status packet is
two beats with ``tuser[2]`` high, a head word and a data word, with ``tlast``
on the data word. A sample may fall between the two beats of a status packet,
and status beats may fall between the samples of a frame. A receiver separates
the two streams by ``tuser[2]``. Status packets leave in the order in which
they were raised. The status queue holds four packets. If it is full, a new
packet is dropped and the ``STATE`` register's ``dropped`` bit is set until
the next reset. With the input pacing, at most one packet is raised in any
four cycles and at least every second output cycle is free, so the queue
does not fill in normal operation.

Configuration packets
---------------------

A configuration packet has two beats, both with ``tuser[2]`` high: a command
beat and an argument beat, with ``tlast`` on the argument beat only.
``tuser[1:0]`` is ignored on both.

Command beat:

=======  ======  =============================================
Bits     Field   Meaning
=======  ======  =============================================
[31:24]  op      Operation code
[23:22]  probe   Probe addressed by coefficient and update operations
[21:16]  -       Zero
[15:0]   addr    Register address, or coefficient address
=======  ======  =============================================

The argument beat is the 32-bit write data, and is ignored by operations that
take no data.

======  =============  ==================================================================
op      Name           Action
======  =============  ==================================================================
0x01    REG_WRITE      Write register ``addr`` with the argument
0x02    REG_READ       Return register ``addr`` in a ``REG_DATA`` status
0x03    COEF_WRITE     Write coefficient ``addr[2:0]`` of the probe's shadow set
0x04    COEF_READ      Return one coefficient in a ``COEF_DATA`` status. ``addr[4:3]``
                       selects the set: 0 shadow, 1 last-good, 2 active
0x05    COMMIT         Make the probe's shadow set active (see `Coefficient sets`_)
0x06    REVERT         Make the probe's last-good set active
0x07    UPDATE         Start an update of the probe (see `Update`_)
0x08    ALIGN_CHECK    Capture and run the alignment check only, for calibration
======  =============  ==================================================================

A coefficient word is ``{re[13:0], im[13:0]}`` in bits [27:0], Q2.12, and bits
[31:28] of the argument are ignored. COEF_DATA returns it in [27:0] with
[31:28] zero.

A packet is rejected with a ``CMD_ERROR`` status, and has no other effect,
when:

* ``tlast`` comes on the command beat (reason 1, malformed). The beat is
  dropped.
* the argument beat has no ``tlast`` (reason 1, malformed). Every further
  configuration beat up to and including the next ``tlast`` is dropped.
* a sample beat arrives between the command beat and the argument beat
  (reason 2, interrupted). The sample is processed as usual, and the next
  configuration beat starts a new packet.
* the operation code or the register address is unknown, or a read-only
  register is written (reason 3).
* the operation cannot run now (reasons 4 to 6, below).

Registers
---------

=======  ============  ===  ======  ===========  ==========================================
Address  Name          Bit  Access  Reset        Function
=======  ============  ===  ======  ===========  ==========================================
0x0000   ID            32   RO      0xFD500001   Block and revision
0x0001   FB_ALIGN      8    RW      0            Feedback samples dropped after the phase point
0x0002   FB_PHASE      4    RW      4            Core cycles from z(0) to the first usable feedback sample
0x0003   LOADING       16   RW      0x0001       Diagonal loading, as a fraction of the scaled diagonal (Q0.16)
0x0004   ENERGY_FLOOR  32   RW      0x00000400   Least feedback energy for an update
0x0005   TAP0_MIN      16   RW      0x0400       Least ``|a0|^2`` of a new set, Q4.12
0x0006   TAP0_MAX      16   RW      0x4000       Largest ``|a0|^2`` of a new set, Q4.12
0x0007   STATE         32   RO      -            Update state, see below
=======  ============  ===  ======  ===========  ==========================================

Unused bits of a register read as zero. STATE holds:

=======  ==========  ========================================================
Bits     Field       Meaning
=======  ==========  ========================================================
[3:0]    phase       0 idle, 1 quiet wait, 2 capture, 3 alignment check,
                     4 accumulation, 5 solve, 6 swap
[5:4]    probe       Probe of the running or last update
[8]      fb_live     The feedback side is out of reset
[9]      dropped     A status packet was dropped since reset
[15:12]  result      Reason code of the last update, 0 for success
=======  ==========  ========================================================

Status packets
--------------

Head word:

=======  ======  ===================================================
Bits     Field   Meaning
=======  ======  ===================================================
[31:24]  code    Status code
[23:22]  probe   Probe concerned
[21:16]  reason  Reason or detail code
[15:0]   tag     The command's address, or zero
=======  ======  ===================================================

======  ============  ================================================================
code    Name          Data word
======  ============  ================================================================
0x80    REG_DATA      Register value (reply to REG_READ)
0x81    COEF_DATA     Coefficient word (reply to COEF_READ)
0x82    SET_DONE      Zero. COMMIT or REVERT has taken effect (tag is the op code)
0x83    UPDATE_DONE   Core cycles from the UPDATE command to the swap
0x84    UPDATE_FAIL   Detail, per reason (below)
0x85    ALIGN_RESULT  The alignment metric at lag 0, ``M0 >> 16``; reason holds the lag
0xC0    CMD_ERROR     The command beat
======  ============  ================================================================

CMD_ERROR reasons: 1 malformed, 2 interrupted, 3 unknown operation or
address, 4 busy, 5 no valid set, 6 feedback side in reset.

UPDATE_FAIL reasons and data:

======  ====================================  ==================================
reason  Cause                                 Data word
======  ====================================  ==================================
1       Misaligned                            The measured lag (-1 or +1)
2       A pivot is not positive               Index of the pivot
3       Overflow in the solver                Zero
4       Feedback energy below ENERGY_FLOOR    The energy
5       ``|a0|^2`` outside the window         ``|a0|^2`` in Q4.12
6       Feedback side reset during capture    Zero
7       Gap in the feedback samples           Index of the first pair after the gap
8       Capture timeout                       Pairs captured
======  ====================================  ==================================

ALIGN_RESULT reason holds the lag as 0, 1 (+1) or 3 (-1).

Coefficient sets
----------------

Each probe has three sets of eight complex coefficients. The active set lives
in flops and is applied to every sample of the probe. The shadow set and the
last-good set live in the coefficient memory. After reset, every active set
is the identity (``a0 = 1.0``, all others zero), which passes samples through
unchanged, and no shadow or last-good set is valid.

* COEF_WRITE writes one word of the shadow set. A shadow set is valid once
  all eight words have been written since reset, or once an update has
  written it.
* COMMIT copies the active set to the last-good set, then loads the shadow set
  into the active set in one cycle, and sends ``SET_DONE``. It needs a valid
  shadow set (else reason 5).
* REVERT loads the last-good set into the active set and sends ``SET_DONE``.
  It needs a valid last-good set (else reason 5). The last-good set is kept.

Every sample uses one whole set. A sample whose coefficients are selected
(stage 6) in the cycle after the active set loads uses the new set, and an
earlier sample the old one. Because samples of one probe are at least two
cycles apart, a set changes only between two samples of its own probe.

Update
------

UPDATE of probe p captures 1,024 pairs of the predistorter output z of probe
p and the feedback y, checks their alignment, builds the correlation sums,
solves for a new set, writes it to the shadow set and commits it as COMMIT
does. The update ends with ``UPDATE_DONE`` or ``UPDATE_FAIL``. On a failure
no set changes. The detailed timing is in the plan. In outline:

1. Quiet wait. The capture starts once 1,024 core cycles have passed with no
   configuration beat taken.
2. Capture. z(0) is the first sample of probe p that is in the output
   register in the cycle in which the capture starts or later (cycle t0). Number f(0),
   f(1), ... the feedback samples that leave the feedback FIFO in cycle
   t0 + ``FB_PHASE`` or later. Then y(n) = f(``FB_ALIGN`` + n), so with
   ``FB_ALIGN`` = 0 the first of them is y(0). The capture fails (reason 8)
   if 16,384 cycles after the command it has not finished, fails (reason 7)
   if ``fb_valid`` was low for a ``fb_clk`` cycle between y(0) and the last
   captured y, and fails (reason 6) if the feedback side is reset.
3. Alignment check, accumulation, solve and swap, as in the plan.

ALIGN_CHECK runs the quiet wait, a capture of 260 pairs and the alignment
check, and sends ``ALIGN_RESULT``. It changes no set. A capture that fails
ends it with ``UPDATE_FAIL`` and reason 6, 7 or 8, as for UPDATE.

The quiet wait absorbs the delay of about eight configuration beats, since
each beat delays the following samples by one input slot and the spare slots
drain that delay in about 118 cycles. Send no more than four configuration
packets, the command included, in the 1,024 cycles before UPDATE or
ALIGN_CHECK, or the pairs can slip and the alignment check will end the
update.

Where requests meet
-------------------

=============================================  ============================================================
Requests                                       Outcome
=============================================  ============================================================
UPDATE or ALIGN_CHECK while either runs        CMD_ERROR reason 4. The running update goes on
UPDATE or ALIGN_CHECK with the feedback side   CMD_ERROR reason 6
in reset
COEF_WRITE, COMMIT or REVERT of the probe      CMD_ERROR reason 4. Other probes are served at once
under update, from the command to its status
COEF_READ during an update                     Served; the shadow set of the probe under update may be
                                               in the middle of being written
Two commands                                   Served one at a time in arrival order; ``tready`` stays low
                                               while a command waits
The update's swap and a command in one cycle   The swap goes first
A sample and a set change of its probe         The sample uses the old or the new set whole (see above)
Two status packets raised in one cycle         The reply to a configuration packet goes first
A status packet and a sample in one cycle      The sample leaves, the status waits
A configuration beat during the quiet wait     The wait starts again
=============================================  ============================================================

Resets
------

Both resets are active low and may be asserted and released at any time.
Each is synchronized on both edges into each clock domain by two flops, so
every register of a domain enters and leaves reset on a clock edge of that
domain. ``rst_n`` must be held low for at least 48 ``clk`` cycles, and
``fb_rst_n`` for at least 6 ``fb_clk`` cycles. Both figures are derived in the
plan. The read side of the feedback FIFO is also held in reset for as long as
the core sees the feedback side in reset.

=======================  ==========================================================================
Event                    Effect
=======================  ==========================================================================
``rst_n`` low            ``s_axis_tready`` falls within 4 cycles, one cycle before the input register
                         is held in reset, so no beat is taken into a register in reset. The
                         pipeline, the status queue, the registers and the active sets return to
                         their reset values, and any update ends without a status. The feedback
                         FIFO is cleared on both sides
``rst_n`` high           ``s_axis_tready`` rises within 5 cycles; the first beat it takes is
                         processed normally
``fb_rst_n`` low alone   Feedback samples are dropped and the FIFO is cleared on both sides. A
                         capture in progress ends with ``UPDATE_FAIL`` reason 6. Later update phases
                         go on, since they no longer use the feedback. The forward path is not
                         affected
``fb_rst_n`` high        Once the feedback side is out of reset and the core has seen it
                         (``STATE.fb_live``), updates are accepted again
=======================  ==========================================================================
