Feldspar-DPD interface
======================

Feldspar-DPD takes four interleaved probe streams on one AXI4-Stream input,
predistorts each sample with its probe's active coefficient set, and sends the
result on one AXI4-Stream output. Configuration packets ride in-band on the
input, and status packets return in-band on the output. A feedback port takes
the observation receiver's samples for the indirect-learning update.

This description is that of release 1.5: the status queue repair, which
closes release 1.4's function again at 1.0 GHz with a status queue of six
packets, and whose ID reads 0xFD500002, and the fast grade, the same
function at 1.2288 GHz, which differs only in its clocks and in how a host
must pace its input, given in `Fast grade`_. Release 1.4, the metal-only
ECO of the spare-cell base, differs only in its status queue of four
packets, given in `Release 1.4`_. Releases 1.1 to 1.3 (the functional ECO,
the compact derivative and the spare-cell base) differ further in the ID
and in what a REG_READ that waits returns, given in `Releases 1.1 to 1.3`_.
Release 1.0's two closures differ further in the reply order and in the
data word of CMD_ERROR, given in `Release 1.0`_.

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

``s_axis_tready`` is registered and does not depend on ``s_axis_tvalid``.
When nothing holds it low, it is high in every other cycle, whether a beat is
offered or not. A source therefore sees a beat taken only at alternate edges,
and the block takes at most one beat every two cycles. A beat offered while
``tready`` is low is taken at the next edge at which it is high.

``tready`` is also held low in three cases:

* After the argument beat of a command for the update controller (operation
  codes 0x03 to 0x08), until the controller takes the command. If the
  argument beat is taken at edge a and no command is ahead of it, ``tready``
  is low in the three cycles after edge a and high again from edge a + 3,
  so the next beat can be taken at edge a + 4. The edge from which
  ``tready`` is high again is called edge r below. A command that must wait
  for an earlier one keeps ``tready`` low longer.
* While a reply of the packet decoder waits for a reply that the update
  controller owes to an earlier command (see `Reply order`_).
* While either internal copy of the core reset is asserted (see `Resets`_).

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
on the data word. On both beats ``m_axis_tuser[1:0]`` carries the probe field
of the head. A sample may fall between the two beats of a status packet, and
status beats may fall between the samples of a frame. A receiver separates
the two streams by ``tuser[2]``.

Status packets leave in the order in which they were raised, and replies
leave in command order (see `Reply order`_). A packet raised at edge X
enters the status queue at edge X + 1, and its head can be loaded into the
output register at edge X + 2 at the earliest. A status beat is loaded in
every cycle in which no sample is loaded and a packet waits. A packet keeps
its place until its data word is loaded into the output register, and a
packet that enters at that edge still finds it there.

The queue holds six packets, the most that any input this description
allows can hold there at one edge (the specification, Status queue
repair, Status queue), so no status is lost. Well-formed packets need at most three
places. A run of beats that are each rejected needs more, because a
configuration beat frees the output cycle of the sample whose slot it takes
only 13 cycles later, while its status needs two. The ``STATE`` register's
``dropped`` bit would be set until the next reset by a packet that finds
the queue full, which no such input brings about.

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
[21:16]  -       Zero. Not checked
[15:0]   addr    Register address, or coefficient address
=======  ======  =============================================

The argument beat is the 32-bit write data, and is ignored by operations that
take no data.

======  =============  ==================================================================
op      Name           Action
======  =============  ==================================================================
0x01    REG_WRITE      Write register ``addr`` with the argument. No status is sent
0x02    REG_READ       Return register ``addr`` in a ``REG_DATA`` status
0x03    COEF_WRITE     Write coefficient ``addr[2:0]`` of the probe's shadow set. No
                       status is sent
0x04    COEF_READ      Return one coefficient in a ``COEF_DATA`` status. ``addr[4:3]``
                       selects the set: 0 shadow, 1 last-good, 2 active. Set 3 is
                       refused with reason 3
0x05    COMMIT         Make the probe's shadow set active (see `Coefficient sets`_)
0x06    REVERT         Make the probe's last-good set active
0x07    UPDATE         Start an update of the probe (see `Update`_)
0x08    ALIGN_CHECK    Capture and run the alignment check only, for calibration
======  =============  ==================================================================

A coefficient word is ``{re[13:0], im[13:0]}`` in bits [27:0], Q2.12, and bits
[31:28] of the argument are ignored. COEF_DATA returns it in [27:0] with
[31:28] zero.

Operations use only the address bits named above. COEF_WRITE ignores
``addr[15:3]``, so it always writes the shadow set, and COEF_READ ignores
``addr[15:5]``. COMMIT, REVERT, UPDATE and ALIGN_CHECK ignore the whole
address, and REG_WRITE and REG_READ ignore the probe field. A register
address is compared in all 16 bits. The status head returns the ignored
fields as they were sent (see `Status packets`_).

The packet decoder serves REG_WRITE and REG_READ itself, in the cycle after
the argument beat. It hands the other operations to the update controller,
which serves them one at a time.

A packet is rejected with a ``CMD_ERROR`` status, and has no other effect,
when:

* ``tlast`` comes on the command beat (reason 1, malformed). The beat is
  dropped, and the status reports the beat itself.
* the argument beat has no ``tlast`` (reason 1, malformed). This beat and
  every later configuration beat up to and including the next configuration
  beat with ``tlast`` are dropped, with no further status. Samples in between
  are processed as usual, and the ``tlast`` of a sample does not end the
  dropping.
* a sample beat arrives between the command beat and the argument beat
  (reason 2, interrupted). The sample is processed as usual, and the next
  configuration beat starts a new packet. The argument beat that follows
  therefore arrives as a command beat with ``tlast`` and is rejected in turn
  (reason 1), so an interrupted packet gives two CMD_ERROR statuses.
* the operation code is not one of 0x01 to 0x08, REG_WRITE addresses a
  register other than 0x0001 to 0x0006, REG_READ an address above 0x0007,
  or COEF_READ set 3 (reason 3).
* the operation cannot run now (reasons 4 to 6, below).

Every configuration beat takes an input slot, and a configuration beat in the
quiet wait of an update starts the wait again (see `Update`_). Both hold for
beats that are dropped or rejected.

Registers
---------

=======  ============  ===  ======  ===========  ==========================================
Address  Name          Bit  Access  Reset        Function
=======  ============  ===  ======  ===========  ==========================================
0x0000   ID            32   RO      0xFD500002   Block and revision
0x0001   FB_ALIGN      8    RW      0            Feedback samples dropped after the phase point
0x0002   FB_PHASE      4    RW      4            Core cycles from z(0) to the first usable feedback sample
0x0003   LOADING       16   RW      0x0001       Diagonal loading, as a fraction of the scaled diagonal (Q0.16)
0x0004   ENERGY_FLOOR  32   RW      0x00000400   Least feedback energy for an update
0x0005   TAP0_MIN      16   RW      0x0400       Least ``|a0|^2`` of a new set, Q4.12
0x0006   TAP0_MAX      16   RW      0x4000       Largest ``|a0|^2`` of a new set, Q4.12
0x0007   STATE         32   RO      0x00000000   Update state, see below
=======  ============  ===  ======  ===========  ==========================================

A REG_WRITE takes effect at the edge after its argument beat is taken. A
REG_READ returns the register as it stands in the cycle before the edge at
which the packet decoder raises its REG_DATA. For a reply that does not wait,
that is the cycle after the argument beat. For one that waits (see `Reply
order`_), it is the cycle after edge X, at which the update controller raises
the reply that the REG_READ waited for. ID reads the block type 0xFD5000 and
the revision in its low byte.
Argument bits above a register's width are ignored, and unused bits of a
register read as zero. STATE holds:

=======  ==========  =====  ========================================================
Bits     Field       Reset  Meaning
=======  ==========  =====  ========================================================
[3:0]    phase       0      0 idle, 1 quiet wait, 2 capture, 3 alignment check,
                            4 accumulation, 5 solve, 6 swap
[5:4]    probe       0      Probe of the running UPDATE or ALIGN_CHECK, or else of
                            the last one
[8]      fb_live     0      The feedback side is out of reset and the core has seen
                            its release. Set by the third ``clk`` edge after the
                            fifth ``fb_clk`` edge that follows the later of the two
                            releases, and cleared by the fourth ``clk`` edge after
                            ``fb_rst_n`` falls
[9]      dropped     0      A status packet was dropped since reset
[15:12]  result      0      Outcome of the last UPDATE or ALIGN_CHECK, 0 for
                            UPDATE_DONE or ALIGN_RESULT, else the UPDATE_FAIL
                            reason. It keeps this value while the next one runs
=======  ==========  =====  ========================================================

STATE therefore reads 0x00000000 after reset, and 0x00000100 once the
feedback side is also out of reset.

ENERGY_FLOOR is compared with the feedback energy of the capture, which is
also the data word of UPDATE_FAIL reason 4. The energy is the sum of the
eight diagonal entries ``R_ii`` shifted right by 12 bits, and is limited to
2^32 - 1 (Feldspar-DPD solver arithmetic, Steps). ``R_ii`` is counted in
squared Q1.15 LSBs, so one unit of energy is 2^-18 of full scale squared,
summed over the 1,021 pairs. For Gaussian feedback of rms s, as a fraction of
full scale, the four order-1 entries give about 4 x 1,021 x 2^18 x s^2 =
1.07 x 10^9 x s^2, and the order-3 entries add a fraction of about 6 s^4 to
that. The reference model gives 3.97 x 10^7 to 4.35 x 10^7 for the
testbench's rms 0.25 update case (feedback rms about 0.2), over 14 capture
windows from stimulus sample 1,100 to 7,600. The reset value, 1,024, is
reached at a feedback rms of about 0.001 (-60 dBFS).

Status packets
--------------

Head word:

=======  ======  ===================================================
Bits     Field   Meaning
=======  ======  ===================================================
[31:24]  code    Status code
[23:22]  probe   Probe concerned
[21:16]  reason  Reason or detail code, else zero
[15:0]   tag     Command address, operation code or zero, per code
=======  ======  ===================================================

======  ============  =====================  ======  ===============  ====================================
code    Name          probe                  reason  tag              Data word
======  ============  =====================  ======  ===============  ====================================
0x80    REG_DATA      Command's probe field  0       ``addr``         Register value (reply to REG_READ)
0x81    COEF_DATA     Command's probe        0       ``addr``         Coefficient word (reply to COEF_READ)
0x82    SET_DONE      Command's probe        0       0x0005 (COMMIT)  Zero. The set change has taken
                                                     or 0x0006        effect
                                                     (REVERT)
0x83    UPDATE_DONE   Probe updated          0       0                The cycle count N of the update
                                                                      (see `Update`_)
0x84    UPDATE_FAIL   Probe of the UPDATE    Reason  0                Detail, per reason (below)
                      or ALIGN_CHECK
0x85    ALIGN_RESULT  Probe of the           Lag     0                The alignment metric at lag 0,
                      ALIGN_CHECK                                     ``M0 >> 16``
0xC0    CMD_ERROR     Bits [23:22] of the    Reason  Bits [15:0] of   The reported beat
                      reported beat                  the beat
======  ============  =====================  ======  ===============  ====================================

The tag of REG_DATA, COEF_DATA and CMD_ERROR returns ``addr`` in all 16
bits, as it was sent.

CMD_ERROR reasons: 1 malformed, 2 interrupted, 3 unknown operation or
address, 4 busy, 5 no valid set, 6 feedback side in reset. The reported beat
is the command beat, except when ``tlast`` comes on a command beat, where it
is that beat. The data word is the reported beat whole, bits [21:16] as
sent, for every reason 1 to 6, whether the packet decoder raises it (1, 2, and
3 for an unknown operation or register) or the update controller (3 for
COEF_READ of set 3, and 4 to 6).

A packet can meet only one of reasons 1 to 3, and the packet decoder finds
these before the update controller sees the command. Of the controller's
reasons, busy comes first. A COMMIT or REVERT of the probe under update is
refused with reason 4 even when it has no valid set, and an UPDATE or
ALIGN_CHECK while one runs with reason 4 even when the feedback side is in
reset.

UPDATE_FAIL reasons and data:

======  ====================================  ==================================
reason  Cause                                 Data word
======  ====================================  ==================================
1       Misaligned                            The measured lag (-1 or +1)
2       A diagonal entry or a pivot is not    Its index, 0 to 7
        positive
3       Overflow in the solver                Zero
4       Feedback energy below ENERGY_FLOOR    The energy
5       ``|a0|^2`` outside the window         ``|a0|^2`` in Q4.12
6       Feedback side reset during the quiet  Zero
        wait or the capture
7       Gap in the feedback samples           Index of the first pair after the gap
8       Capture timeout                       Pairs captured by edge T - 3, where
                                              T is the edge that raises the status
======  ====================================  ==================================

A pair counts as captured by edge T - 3 when its z was loaded into the
output register, and its y left the FIFO, at edge T - 3 or earlier.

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

Reset clears the validity of every shadow and last-good set, but not the
coefficient memory. A COEF_READ of these sets returns the word last written,
even before the reset, and an unknown word after power-up.

With edge r as in `Transmit input`_, COMMIT loads the active set at edge
r + 20 and REVERT at edge r + 12, and SET_DONE is raised at the same edge.

Every sample uses one whole set. If the active set of a probe is loaded at
edge L, a sample of that probe taken at edge L - 5 or later uses the new set,
and one taken earlier uses the old set. Because samples of one probe are at
least two cycles apart, a set changes only between two samples of its own
probe.

Update
------

UPDATE of probe p captures 1,024 pairs of the predistorter output z of probe
p and the feedback y, checks their alignment, builds the correlation sums,
solves for a new set, writes it to the shadow set and commits it as COMMIT
does. The update ends with ``UPDATE_DONE`` or ``UPDATE_FAIL``. On a failure
no set changes. The detailed timing is in the plan. Edge r is that of the
UPDATE command (see `Transmit input`_), and the phases run as follows:

1. Quiet wait, from edge r. The capture starts at edge S, the later of
   r + 1,024 and b + 1,025, where b is the edge that took the last
   configuration beat since the command. The wait thus needs 1,024 cycles in
   which no configuration beat is taken. A beat taken at edge S itself does
   not restart the wait.
2. Capture. z(0) is the first sample of probe p that the output register
   loads at edge S or later, and cycle t0 is the cycle in which z(0) is in
   the output register. Number f(0), f(1), ... the feedback samples that
   leave the feedback FIFO in cycle t0 + ``FB_PHASE`` or later. A feedback
   sample that the input register takes at ``fb_clk`` edge k leaves the FIFO
   in the cycle that starts at the third ``clk`` edge after ``fb_clk`` edge
   k + 1, or at the fourth where the first synchronizer flop resolves late.
   Then y(n) = f(``FB_ALIGN`` + n), so with ``FB_ALIGN`` = 0 the first of
   them is y(0). The capture fails with reason 7 if ``fb_valid`` was low for a
   ``fb_clk`` cycle between y(0) and the last captured y, and with reason 6
   if the core sees the feedback side enter reset during the quiet wait or
   the capture. UPDATE_FAIL with reason 8 is raised at edge r + 16,384 (one
   edge later if it meets a reply of the update controller) if
   the capture has not finished by then. A quiet wait that configuration
   beats keep restarting also ends this way, with data word 0.
3. Alignment check, accumulation and solve, as in the plan.
4. Swap. The new set is written to the shadow set, the active set is copied
   to the last-good set, and the new set is loaded into the active set at
   one edge, as for COMMIT. UPDATE_DONE is raised at that edge, which is
   edge r + N, where N is the data word of UPDATE_DONE. A sample of probe p
   taken at edge r + N - 5 or later therefore uses the new set.

An update ends at its first failure, so the reasons come in the order of the
phases: 6, 7 or 8 from the quiet wait and the capture, 1 from the alignment
check, and then the solver's reasons in the order of its steps
(Feldspar-DPD solver arithmetic, Steps). The solver checks the energy
(reason 4) first, then that every diagonal entry is positive (reason 2). It
then reports the first pivot that is not positive (2) or the first result
that does not fit (3), in the order of the scaling, the factorization, the
substitutions and the rounding, and checks the tap-0 window (5) last. When
the capture's failures meet in one cycle, a feedback reset is reported ahead
of a gap, and a gap ahead of the timeout.

ALIGN_CHECK runs the quiet wait, a capture of 260 pairs and the alignment
check, and sends ``ALIGN_RESULT`` whatever the lag. It changes no set. A
capture that fails ends it with ``UPDATE_FAIL`` and reason 6, 7 or 8, as for
UPDATE. STATE.result is set to 0 by ALIGN_RESULT and to the reason by
UPDATE_FAIL. While it runs, its probe counts as the probe under update in
`Where requests meet`_.

The quiet wait absorbs a delay of about eight input slots, since each slot
lost delays the following samples by one slot and the spare slots drain that
delay in about 118 cycles each. The configuration traffic of the 1,024
cycles before the capture starts (edge S) may therefore cost at most nine
slots, counting the slots lost after the last configuration beat, or the
pairs can slip and the alignment check will end the update. Traffic before
that window counts too, less one slot for every 118 cycles between it and
edge S. The costs are:

=======================================================  ==================
Traffic                                                  Slots
=======================================================  ==================
A configuration beat                                     1
A command for the update controller, for the cycles of   1 more
``tready`` low after its argument beat
A command that waits for a COMMIT or a REVERT            8 or 4 more
A reply of the packet decoder that waits                 0 to 9.5, as given
                                                         in `Reply order`_
=======================================================  ==================

Three REG_WRITE or REG_READ packets and the command cost nine, which is the
limit. In the 1,024 cycles before UPDATE or ALIGN_CHECK and in its quiet
wait, send no packet after a COMMIT, REVERT or COEF_READ until that
command's reply has been seen. A COMMIT sent then still costs three slots,
and the command sent after its SET_DONE three more. Release 1.0's
description gave this rule as four packets of any kind before the command,
which holds only for REG_WRITE and REG_READ.

Reply order
-----------

A reply is the status that answers a command: REG_DATA, COEF_DATA, SET_DONE
or CMD_ERROR. Each packet has at most one reply, except an interrupted
packet, whose two CMD_ERROR statuses leave in the order of their beats. The
reply to a command never leaves before the reply to an earlier command.

UPDATE_DONE, UPDATE_FAIL and ALIGN_RESULT end an UPDATE or ALIGN_CHECK and
are outside this rule. They come 1,024 cycles after the command at the
earliest, within 60,000 cycles for UPDATE, and for ALIGN_CHECK at edge
r + 17,179 at the latest (plan, Cycle budget). Holding every later reply
that long would stop the REG_READ of STATE by which a host follows an
update, and every other configuration packet, for as long. They leave in
the order raised, as every status does. An UPDATE or ALIGN_CHECK that is refused gets a CMD_ERROR,
which is a reply and keeps the rule.

The update controller serves its commands one at a time in arrival order, so
its own replies are in order. The packet decoder serves REG_WRITE and
REG_READ itself and finds reasons 1 and 2, and reason 3 for an unknown
operation or register. It raises its reply at the edge after the beat that
completes or breaks the packet, unless the update controller still owes a
reply to an earlier command. The controller owes one from the edge after the
argument beat of a command for it until the edge at which it raises that
command's reply, or until edge r for a COEF_WRITE, UPDATE or ALIGN_CHECK
that it accepts, which has no reply. While the controller owes a reply, the
decoder keeps its own reply and holds ``tready`` low. If the controller
raises its reply at edge X, the decoder raises its one at edge X + 1,
``tready`` is high again from edge X + 1, and the next beat can be taken at
edge X + 2.

With edge r of the earlier command as in `Transmit input`_:

=====================================  =================  ===============  =========  ============
Earlier command                        Its reply raised   Decoder's reply  Next beat  Slots lost
=====================================  =================  ===============  =========  ============
COMMIT                                 r + 20 (SET_DONE)  r + 21           r + 22     8.5 or 9.5
REVERT                                 r + 12 (SET_DONE)  r + 13           r + 14     4.5 or 5.5
COEF_READ of the shadow or last-good   r + 3 (COEF_DATA)  r + 4            r + 5      0 or 1
set
COEF_READ of the active set, or a      r                  as before        as before  0
refused command (CMD_ERROR)
COEF_WRITE, UPDATE, ALIGN_CHECK        no reply           as before        as before  0
accepted
=====================================  =================  ===============  =========  ============

A slot is one of the input's alternate edges, and the last column gives the
slots in which no beat can be taken, against a source that offers one at
every slot. The first figure is that of a REG_READ whose beats are taken at
r + 1 and r + 3, which would otherwise let the next beat in at r + 5. The
second is that of a single configuration beat with ``tlast`` taken at r + 1,
rejected as malformed, which would otherwise let the next beat in at r + 3.
The wait ends on an odd edge, so the beats after it are taken one cycle off
their former grid. The longest time with ``tready`` low is 20 cycles, from
edge r + 1 to edge r + 21 after a COMMIT, the first of them the cycle that
the pacing of ``tready`` holds low anyway.

Samples already taken keep their latency of 13 cycles. Samples offered while
``tready`` is low are taken and sent later by the same time, and none is
dropped. The status queue is unchanged, since a waiting reply is kept in the
decoder. A reply of the decoder that does not follow an owed reply costs
nothing, so a host that waits for SET_DONE or COEF_DATA before it sends the
next configuration packet never meets the wait. The slots lost count in the
budget of the host rule in `Update`_.

No beat is taken while a reply waits, and no register changes when it is
read, so only STATE can change during a wait, and every other register reads
as it did at the argument beat. STATE changes at the edge at which the
update's status is raised, with one exception. When an UPDATE_FAIL or
ALIGN_RESULT meets a reply of the update controller due at the same edge,
the status is raised one edge later (see `Where requests meet`_), but STATE
shows the end from the edge at which the status was due. UPDATE_DONE is
never raised inside a wait, because the update controller serves the swap
and its commands one at a time. A solve that ends during a wait shows as
``STATE.phase`` 6 in the reply.

The table gives the outcomes for a REG_READ of STATE sent straight after a
COMMIT of another probe while an UPDATE runs. The REG_READ's argument beat
is taken at edge r + 3 of the COMMIT, SET_DONE is raised at edge X = r + 20
and the REG_DATA at X + 1. T is the edge at which the update's capture
times out (UPDATE_FAIL reason 8).

===========================  ==========================  ===============================  ===========================
Update ends                  Raised                      Order of leaving                 STATE in the REG_DATA
===========================  ==========================  ===============================  ===========================
T = r + 4, the edge after    UPDATE_FAIL at T,           UPDATE_FAIL, SET_DONE, REG_DATA  Idle (phase 0), result 8
the argument beat            SET_DONE at X, REG_DATA
                             at X + 1
T inside the wait            As above                    UPDATE_FAIL, SET_DONE, REG_DATA  Idle, result 8
T = X, the edge of SET_DONE  SET_DONE at X, REG_DATA     SET_DONE, REG_DATA, UPDATE_FAIL  Idle, result 8
                             and UPDATE_FAIL at X + 1
T = X + 1, the edge of the   As above                    SET_DONE, REG_DATA, UPDATE_FAIL  Capture (phase 2), with the
REG_DATA                                                                                  result of the update before
The solve ends after r + 3   SET_DONE at X, REG_DATA at  SET_DONE, REG_DATA, UPDATE_DONE  Swap (phase 6), result
and before X                 X + 1, UPDATE_DONE once                                      unchanged
                             the swap has run
===========================  ==========================  ===============================  ===========================

A REG_DATA that shows an update running therefore always leaves ahead of
the status that ends it. One that shows the update ended leaves after that
status, or, when the status was held one edge behind a reply of the
controller (third row), straight ahead of it. If you follow an update by
reading STATE, you can take phase 0 in a REG_DATA as the end of the update
even before its status has arrived. ``STATE.dropped`` is set when a status
is dropped at the status queue, one edge after it is raised, so a REG_DATA
raised at the edge after a dropped SET_DONE does not yet show that drop.

Where requests meet
-------------------

In the table, a probe is under update from edge r of its UPDATE or
ALIGN_CHECK to the edge at which that command's status is raised. A later
command falls in this time when its own edge r is later than the first edge
and no later than the second.

==============================================  ==============================================================
Requests                                        Outcome
==============================================  ==============================================================
UPDATE or ALIGN_CHECK while either runs         CMD_ERROR reason 4, also with the feedback side in reset. The
                                                running one goes on
UPDATE or ALIGN_CHECK with the feedback side    CMD_ERROR reason 6
in reset
COEF_WRITE, COMMIT or REVERT of the probe       CMD_ERROR reason 4, also without a valid set. Other probes are
under update                                    served at once
COEF_READ of any set of the probe under         Served. The reply is the word from before the swap if the
update                                          update controller takes the command before the swap starts,
                                                and from after it otherwise. The swap is never interrupted
The update's swap and a waiting command         The swap goes first. It starts once the solve has ended and
                                                the update controller is free. The command is taken two edges
                                                after the set is loaded, and that edge is its edge r
Two commands for the update controller          Served one at a time in arrival order. The second waits, with
                                                ``tready`` low, until the first has finished. A command that
                                                waits behind a COMMIT, a REVERT or an update's swap is taken
                                                two edges after the set is loaded, and that edge is its edge r
A reply of the packet decoder and a reply of    The controller's reply leaves first. The decoder keeps its reply,
the update controller to an earlier command     with ``tready`` low, until the edge after the controller raises
                                                its reply (see `Reply order`_). The controller raises CMD_ERROR
                                                and COEF_READ of the active set at edge r, COEF_READ of another
                                                set at r + 3, SET_DONE of REVERT at r + 12 and of COMMIT at
                                                r + 20. A REG_READ sent straight after a COMMIT or REVERT is
                                                therefore answered after its SET_DONE, with the register as it
                                                stands in the cycle before its REG_DATA is raised
A reply of the packet decoder while an UPDATE   The reply is not held for the update's status. UPDATE_DONE,
or ALIGN_CHECK runs                             UPDATE_FAIL and ALIGN_RESULT are outside the reply order
Two status packets raised in one cycle          Only the packet decoder's reply and a status of the update
                                                controller can meet, and the controller's is then an
                                                UPDATE_DONE, UPDATE_FAIL or ALIGN_RESULT. The decoder's reply
                                                goes first
An UPDATE_FAIL or ALIGN_RESULT and a reply of   The reply is raised first, and the update's status one edge
the update controller due at one edge           later. A reply of the packet decoder that waited for that
                                                reply is raised at the same later edge and leaves before the
                                                update's status. STATE shows the end from the edge at which
                                                the status was due, so a REG_DATA of STATE that waited shows
                                                the update ended
A status packet raised while the queue is full  Does not arise: no input that this description allows fills
                                                the six places (see `Transmit output`_). Release 1.4 and earlier
                                                can lose a status here (see `Release 1.4`_)
A status packet and a sample in one cycle       The sample leaves, the status waits
A sample and a set change of its probe          The sample uses the old or the new set whole (see
                                                `Coefficient sets`_)
A configuration beat during the quiet wait      The wait starts again
REG_WRITE of FB_ALIGN during an UPDATE or       Used if its argument beat is taken in the quiet wait, which
ALIGN_CHECK                                     then starts again. A write during the capture or later is used
                                                from the next capture on
REG_WRITE of FB_PHASE during an UPDATE or       Used if its argument beat is taken before the edge that loads
ALIGN_CHECK                                     z(0) into the output register. A later write is used from the
                                                next capture on
REG_WRITE of LOADING, ENERGY_FLOOR, TAP0_MIN    The solver takes all four in the first cycle of the solve
or TAP0_MAX during an update                    (``STATE.phase`` 5). A write that has taken effect by then is
                                                used by this update, and a later one from the next update on
==============================================  ==============================================================

Resets
------

Both resets are active low and may be asserted and released at any time.
Each is synchronized on both edges into each clock domain by two flops, so
every register of a domain enters and leaves reset on a clock edge of that
domain. ``rst_n`` must be held low for at least 48 ``clk`` cycles, and
``fb_rst_n`` for at least 6 ``fb_clk`` cycles. Both figures are derived in the
plan. The read side of the feedback FIFO is also held in reset for as long as
the core sees the feedback side in reset. ``fb_clk`` may stop only while
``fb_rst_n`` is low. Start it at least 6 ``fb_clk`` cycles before you release
``fb_rst_n``.

=======================  ==========================================================================
Event                    Effect
=======================  ==========================================================================
``rst_n`` low            ``s_axis_tready`` falls within 4 cycles, one cycle before the input register
                         is held in reset, so no beat is taken into a register in reset. A beat
                         taken after ``rst_n`` falls is cleared with the pipeline. Of the samples
                         due on ``m_axis`` in the first 4 cycles, the earlier ones leave and the
                         rest are cleared, and nothing leaves from the fifth cycle until the
                         release. The pipeline, the status queue, the registers and the active sets
                         return to their reset values. Any update, any command that waits or
                         runs, and any reply that waits in the packet decoder end without a status.
                         A COEF_WRITE, COMMIT or REVERT that runs or waits then may have written
                         part of the coefficient memory. The feedback FIFO is cleared on both sides
``rst_n`` high           ``s_axis_tready`` rises within 5 cycles, and the first beat it takes is
                         processed normally
``fb_rst_n`` low alone   Feedback samples are dropped and the FIFO is cleared on both sides. An
                         update or ALIGN_CHECK in the quiet wait or the capture ends with
                         ``UPDATE_FAIL`` reason 6. Later update phases go on, since they no longer
                         use the feedback. The forward path is not affected
``fb_rst_n`` high        Once the feedback side is out of reset and the core has seen it
                         (``STATE.fb_live``), updates are accepted again
=======================  ==========================================================================

Fast grade
----------

The fast grade (release 1.5) carries four probes at 153.6 Msps each. It is
the status queue repair's design with the same ports, pins, registers, ID
(0xFD500002), status queue, replies and timing in cycles, run at other
clock rates:

==========================  ====================  ====================
Item                        1.0 GHz closures      Fast grade
==========================  ====================  ====================
``clk``                     1.0 GHz               1.2288 GHz
``fb_clk``                  122.88 MHz            153.6 MHz
Input slots                 500 Msps              614.4 Msps
Four probes at full rate    491.52 Msps           614.4 Msps
Forward latency             13 cycles, 13 ns      13 cycles, 10.6 ns
Minimum ``rst_n``           48 cycles, 48 ns      48 cycles, 39.1 ns
Minimum ``fb_rst_n``        6 cycles, 48.8 ns     6 cycles, 39.1 ns
One probe's update          53.2 us               43.1 us
==========================  ====================  ====================

The input and output budgets stay in nanoseconds (see the integration
notes), and in scan shift both clocks run at 100 MHz as before.

At this grade a feedback period is eight core cycles, so four probes that
each send one sample a period fill every input slot, and the quiet wait
drains no delay. Each slot that configuration traffic costs, as counted in
the table of `Update`_, delays every later sample until you give it back.
You give a slot back by leaving an input slot without a sample of a probe
other than the probe under update. Before UPDATE or ALIGN_CHECK, give back
every slot that your traffic has cost before the capture starts (edge S),
or the pairs move and the alignment check ends the update. At two slots a
feedback period, the nine slots of three REG_WRITE or REG_READ packets and
the command are given back in five periods. The rule for COMMIT, REVERT
and COEF_READ before and in the quiet wait is unchanged. The two clocks
are not locked, so four probes can also run ahead of the block: leave a
slot free whenever a sample of an earlier period still waits when the next
period starts.

While all four probes stream at full rate, every configuration beat
therefore costs one sample's slot, and the throughput of the samples falls
below 614.4 Msps by the configuration traffic. On the testbench's workload,
whose window holds 49 configuration beats, it is 613.34 Msps against the
specification's 614.4 Msps, which is listed as open.

Release 1.4
-----------

Release 1.4, the metal-only ECO of the spare-cell base, behaves as
described above except that its status queue holds four packets, and so do
those of releases 1.0 to 1.3. A run of beats that are each rejected, such
as single beats with ``tlast`` at every input slot right after samples at
every slot, can fill those four places. A status raised then, such as an
update's own, is lost: the packet is dropped, ``STATE.dropped`` is set at
the next edge, and the replies that leave are still in command order. This
is a defect of releases 1.0 to 1.4, which release 1.5 repairs. On those
releases a host that sends only well-formed packets loses no status.

Releases 1.1 to 1.3
-------------------

The functional ECO (release 1.1), the compact derivative (release 1.2) and
the spare-cell base (release 1.3) behave as release 1.4 except in two
points:

* ID reads 0xFD500001 (revision 0x01).
* A REG_READ returns the register as it was in the cycle after its argument
  beat, also when its reply waits and leaves after a status raised later. A
  REG_READ of STATE that waits behind a COMMIT can thus leave after an
  UPDATE_FAIL and still show the update running. In the table of `Reply
  order`_, the first three rows then show the capture (phase 2) and the last
  row the solve (phase 5). Every other reply is the same in all of these
  releases.

Release 1.0
-----------

Release 1.0's two closures, the first closure and the kit update, behave as
releases 1.1 to 1.3 except in the two points below. Both were listed as known
limitations of release 1.0, and both are fixed in release 1.1 by the
functional ECO, which changes no port and no other behaviour.

* Replies can leave out of command order. The packet decoder raises its reply
  at the edge after the argument beat, even while the update controller
  still owes a reply, such as a SET_DONE that comes 12 or 20 cycles after
  edge r.
  A REG_READ sent straight after a COMMIT or REVERT is therefore answered
  before the SET_DONE, so a host must match a reply to its command by code,
  probe and tag, not by its position. ``tready`` is never held for a reply
  (the second case of `Transmit input`_ does not exist), and a reply of the
  packet decoder and one of the update controller can be raised in one cycle,
  the decoder's first.
* The data word of CMD_ERROR treats bits [21:16] of the command beat in two
  ways. The packet decoder returns the reported beat whole, with bits
  [21:16] as sent, for reasons 1 and 2 and for reason 3 when the operation
  code or the register address is unknown. The update controller returns the
  beat with bits [21:16] cleared, for reason 3 when COEF_READ selects set 3
  and for reasons 4 to 6. A command beat with any of these bits set therefore
  comes back unchanged from one unit and changed from the other.

The host rule of `Update`_ applies to release 1.0 too, without the reply
waits.
