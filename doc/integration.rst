Feldspar-DPD integration notes
==============================

Feldspar-DPD is a hard block on ASAP7 that predistorts four interleaved
probe streams at 1.0 GHz and learns its coefficients from a feedback stream
at 122.88 MHz. Release 1.5 repairs the status queue, which in releases
1.0 to 1.4 can lose a status in a run of rejected configuration beats. It
hands off two new tape-out bases of release 1.4's function with a status
queue of six packets, both in release 1.4's outline with its pins in the
same places: the status queue repair at 1.0 GHz (see Status queue repair)
and the fast grade at 1.2288 GHz with the feedback clock at 153.6 MHz (see
Fast grade). Release 1.4 added the metal-only ECO, the spare-cell base with
a change in its metal and via layers alone, in which a REG_READ of STATE
that waits behind a COMMIT returns STATE as it is when its reply leaves.
Release 1.3 added the spare-cell base, the compact derivative with spare
cells and a revision byte that a metal change can set, for tape-out.
Release 1.2 added the compact derivative, a block of 157.950
x 121.500 um with release 1.1's function, for designs that pay for the
block's area. Release 1.1 hands off the functional ECO, a block of 166.374
x 127.980 um, a closure of the kit update's routed database in which
replies leave in command order and CMD_ERROR returns the reported beat
whole. The two closures of release 1.0 stay available: the original
closure, and the kit update, an ECO of the original that takes the late
update of the cell library and wire capacitance. The three released
closures have the same outline, pins, pin order, macros and power grid, and
their clock trees differ only by one flop on one leaf, so you can place any
of them in the same spot. The compact derivative has the same ports and pin
order on a smaller outline, so it needs its own spot and its own hook-up
(see Compact derivative). Use the functional ECO's or the derivative's
views with the updated kit. The ports, registers and their behaviour are
described in the Feldspar-DPD interface description, and the design in the
Feldspar-DPD specification.

Views
-----

``make handoff`` builds the three released closures from a clean checkout
and writes their views, and ``make handoff-compact``, ``make handoff-spare``,
``make queue handoff-queue`` and ``make fast handoff-fast`` those of the
derivative, the base, the status queue repair and the fast grade, one
folder per closure with the same file names. The metal-only ECO's views
(``make handoff-metal``) are built at commit cfdc2df, release 1.4.

=====================  ==========================================
Closure                Folder
=====================  ==========================================
Original               ``build/handoff/original/``
Kit update             ``build/handoff/kit_update/``
Functional ECO         ``build/handoff/functional/``
Compact derivative     ``build/handoff/compact/``
Spare-cell base        ``build/handoff/spare/``
Metal-only ECO         ``build/handoff/metal/`` (commit cfdc2df)
Status queue repair    ``build/handoff/queue/``
Fast grade             ``build/handoff/fast/``
=====================  ==========================================

=============================  ==================================================
File                           Contents
=============================  ==================================================
``feldspar_dpd.gds``           Layout, with the cells' GDS merged in
``feldspar_dpd.lef``           Abstract: outline, pins, obstructions
``feldspar_dpd_SS.lib``        Timing model at SS (also TT and FF)
``feldspar_dpd.v``             Final netlist, without taps, fill and decaps
``feldspar_dpd_SS.spef``       Parasitics at SS (also TT and FF)
``feldspar_dpd_func.sdc``      Constraints of the functional mode
``feldspar_dpd_shift.sdc``     Constraints of the scan shift mode
``feldspar_dpd_pins.txt``      Pins by edge, in order, with layer and position
=============================  ==================================================

Each timing model was written in a session with only its corner loaded,
from the mode's constraints without ``set_driving_cell``, so that the
models count no driving cell into their arcs. The models and parasitics of
the kit update and the functional ECO come from the updated Liberty and the
raised extraction rules. ``make check-handoff`` compares the kit update's
pin order and abstract with the original's, and the functional ECO's with
the kit update's, and fails on any difference in SIZE, ORIGIN or pin
shapes.

Pins
----

The block has 146 signal pins and its two supply nets. Signal pins are on
M4 on the west and east edges and on M5 on the south and north edges. The
order along each edge is in ``feldspar_dpd_pins.txt``, counted from the
south or west end.

=====  =====  =====  ==========================================================
Edge   Pins   Layer  Ports
=====  =====  =====  ==========================================================
West   38     M4     ``s_axis_*``, in the north half
East   37     M4     ``m_axis_*``, in the north half
South  35     M5     ``fb_clk``, ``fb_rst_n``, ``fb_data``, ``fb_valid``
North  36     M5     ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
                     ``scan_in``, ``scan_out``
=====  =====  =====  ==========================================================

The supply pins of ``VDD`` and ``VSS`` are the block's M9 mesh straps,
1.6 um wide at a pitch of 10.8 um. The block's signals stay on M1 to M7 and
leave M8 and M9 to the supplies, so keep other top-level wiring off M8 and
M9 over the block.

Clocks and port budgets
-----------------------

``clk`` runs at 1.0 GHz and ``fb_clk`` at 122.88 MHz (8.138 ns). They are
asynchronous, and every crossing between them is inside the block. In scan
shift both run at 100 MHz. Every input goes straight to a register and every
output comes straight from one.

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin, so your clock tree must deliver the edge
at the pins with that insertion delay. The registers lie within 7.4 ps of
the mean in the functional ECO (run eco2-1) and within 13.8 ps in the
compact derivative (run compact-2).

==========  ======  ==============  ==============  ==============  ==============
Clock       Corner  Original        Kit update      Functional ECO  Compact
==========  ======  ==============  ==============  ==============  ==============
``clk``     SS      225.1 ps        228.7 ps        228.7 ps        205.1 ps
``clk``     TT      164.0 ps        166.5 ps        166.5 ps        149.4 ps
``clk``     FF      130.1 ps        131.9 ps        131.9 ps        118.7 ps
``fb_clk``  SS      96.3 ps         97.3 ps         97.3 ps         122.5 ps
``fb_clk``  TT      69.9 ps         70.5 ps         70.5 ps         88.7 ps
``fb_clk``  FF      55.4 ps         55.9 ps         55.9 ps         70.0 ps
==========  ======  ==============  ==============  ==============  ==============

The mean arrivals come from runs signoff-4, kit-update-1, eco2-1 and
compact-2. Outside the
block, the specification gives the transmit input 400 ps, the transmit
output and ``s_axis_tready`` 550 ps, and the feedback input 3.7 ns of each
period, with 5 fF of load on every output.

Resets
------

``rst_n`` resets the core and ``fb_rst_n`` the feedback side. Both are
active low and may be asserted and released at any time, since each passes
a two-flop synchronizer on both edges in every clock domain it enters. Hold
``rst_n`` low for at least 48 ``clk`` cycles and ``fb_rst_n`` for at least 6
``fb_clk`` cycles, both with the clocks running. ``s_axis_tready`` falls
within 4 cycles of ``rst_n`` and rises within 5 cycles of its release.
``fb_clk`` may stop only while ``fb_rst_n`` is low. Start it at least 6
``fb_clk`` cycles before you release ``fb_rst_n``.

Scan
----

Every flop is a scan flop, in 16 chains. Chains 0 to 14 hold the ``clk``
flops (553 or 554 each) and chain 15 the ``fb_clk`` flops (321), so no chain
crosses between the clocks. The scan flops have only an inverting output,
so each chain inverts at every flop. In the functional ECO, chain 6 holds
one more flop (554), followed by an inverter, so its ``scan_out`` still
repeats ``scan_in`` 554 cycles later.

==============  =============================================================
Port            Use
==============  =============================================================
``test_mode``   1 for all of test, so that each reset pin reaches its domain
                without the synchronizers and the tester controls reset
``scan_en``     1 to shift, 0 to capture. It also opens every clock gate
``scan_in``     Chain inputs, bit N for chain N
``scan_out``    Chain outputs, bit N for chain N
==============  =============================================================

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. The shift
mode's constraints are ``feldspar_dpd_shift.sdc``.

Power
-----

The block was analyzed at TT with the activity of a sustained workload at
the specified 491.52 Msps. Power is 53.0 mW in the original closure, 53.2
mW in the kit update and the functional ECO, and 52.7 mW in the compact
derivative (runs signoff-4, kit-update-1, eco2-1 and compact-2). Of that,
34.9 mW is the six macros in every closure, because sign-off adds the
specification's 3 mW for each macro to the power that the SRAM views give,
and the standard cells take the rest (18.1 mW in the original, 17.8 mW in
the derivative). The worst static IR
drop inside the block, from its M9 pins to the cells, is 1.35% of the
supply (9.4 mV), on every closure. The specification allows 2% in all, and
in a hierarchy the drops add, so your grid must keep its own drop from the
bumps to the block's M9 pins within the remaining 0.65% (4.6 mV at 0.70 V).

Power and IR drop are estimates. The SRAMs have only typical timing and
power views in the kit, so their power is the views' own and 3 mW each, and
timing through them at SS and FF rests on the typical view.

SRAMs in the GDS
----------------

The kit ships no layout for its SRAMs (four ``fakeram_256x64``, one
``fakeram7_128x64`` and one ``fakeram7_64x28``). The block's GDS draws each
as a black box from its LEF: the outline, the pins and the obstructions. The
LEF ends each M4 supply rail 24 nm from the signal pin on the same track, so
the drawing pulls each rail end back to 40 nm from that pin to meet the M4
spacing rule. Replace each black box with the macro's own layout before you
stream out the chip, and check the spacing there, because nothing inside a
real macro has been checked.

Status queue repair
-------------------

The status queue repair is release 1.4's function with a status queue of
six packets, closed again at 1.0 GHz as the spare-cell base, from
synthesis on. Its outline, pins, pin order and pin positions, layers, power
grid, macros and spare islands are the base's, which release 1.4 kept
(``check-handoff-queue`` compares its hand-off with the base's pin for
pin), so it takes release 1.4's spot and hook-up. Its cells, clock tree
and timing models are its own. Its views and spare map are in
``build/handoff/queue/``. The port budgets are the base's, each from the
mean arrival at the port registers, which lie within 11.7 ps of it
(``check-clocks-queue``, run queue-1):

==========  ======  ==============
Clock       Corner  Mean arrival
==========  ======  ==============
``clk``     SS      242.7 ps
``clk``     TT      176.5 ps
``clk``     FF      139.4 ps
``fb_clk``  SS      104.5 ps
``fb_clk``  TT      75.6 ps
``fb_clk``  FF      59.8 ps
==========  ======  ==============

No input that the interface allows fills the six places, so no status is
lost and ``STATE.dropped`` stays clear. Every other behaviour is release
1.4's, and the ID reads 0xFD500002 as in release 1.4, so software cannot
tell the two apart by the ID. A host of release 1.4 needs no change.

Fast grade
----------

The fast grade runs ``clk`` at 1.2288 GHz (813.8 ps) and ``fb_clk`` at
153.6 MHz (6.510 ns), and both at 100 MHz in scan shift. Its outline, pins,
pin order and pin positions, layers, power grid and macros are release
1.4's (``check-handoff-fast`` compares its hand-off with the base's pin for
pin, which release 1.4 kept), so it takes release 1.4's spot. Its views and spare map are in
``build/handoff/fast/``, and the timing models are those of the faster
clock. The port budgets stay in nanoseconds: 400 ps for the transmit
input, 550 ps for the transmit output and ``s_axis_tready``, and 3.7 ns for
the feedback input, each from the mean arrival at the port registers,
which lie within 10.4 ps of it (``check-clocks-fast``, run fast-3):

==========  ======  ==============
Clock       Corner  Mean arrival
==========  ======  ==============
``clk``     SS      235.2 ps
``clk``     TT      171.2 ps
``clk``     FF      135.5 ps
``fb_clk``  SS      108.8 ps
``fb_clk``  TT      78.8 ps
``fb_clk``  FF      62.3 ps
==========  ======  ==============

At this grade four probes at full rate fill every input slot, so each
configuration beat costs one sample's slot, which your fabric must hold
back or give back before an update's capture, as the interface
description's section Fast grade sets out. Size the fabric's buffer for
the configuration traffic that you send while all four probes stream. The
grade's status queue holds six packets like the status queue repair's, so
no status is lost and ``STATE.dropped`` stays clear.
The minimum reset lengths stay 48 ``clk`` and 6 ``fb_clk`` cycles (39.1 ns
each), and the forward latency 13 cycles (10.6 ns).

Kit update
----------

The late kit update bans every SLVT sequential cell and every AOI or OAI
cell with three transistors in series in either network, in every Vt, and
raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7. It was taken
by ECO on the original's final database, as listed in the plan (section
Late kit update) and in run kit-update-1.

The original held six banned instances (three AOI211 and three AOI221) and
no SLVT sequential cell. Each was rebuilt as an AO21 or AO22 stage and a
NOR2 in its place, which adds six cells, and sign-off counts 36 nets routed
again. Nothing
else was resized, buffered or moved. Under the raised capacitance the kit
update has +49.5 ps of setup slack at SS and +6.6 ps of hold slack at FF,
against +59.9 and +6.5 ps for the original with the installed kit.

Functional ECO
--------------

Release 1.1 changes no port, pin, register address or status code. It
changes two behaviours, both listed as limitations of release 1.0 (see the
interface description, Reply order and Release 1.0):

- Replies leave in command order. A REG_READ or a rejected packet sent
  while the update controller still owes a reply to an earlier command
  waits for that reply, with ``s_axis_tready`` held low for up to 20
  cycles. A REG_READ straight after a COMMIT is now answered at r + 21,
  after the SET_DONE at r + 20. UPDATE_DONE, UPDATE_FAIL and ALIGN_RESULT
  are outside the rule.
- CMD_ERROR returns the reported beat whole, bits [21:16] as sent, from both
  units.

A host written for release 1.0 that matches each reply to its command by
code, probe and tag works unchanged, and one that reads replies in order
may now rely on that order. Its source must take ``tready`` low for up to
20 cycles, as it already must behind a command for the update controller.
A host that compared CMD_ERROR data with bits [21:16] cleared must compare
the whole beat. Before an UPDATE or ALIGN_CHECK, count the host rule in
slots as the interface description gives it (Update), and send no packet
after a COMMIT, REVERT or COEF_READ until its reply has come. That rule
also applies to release 1.0, whose description gave four packets of any
kind.

The ECO added 21 cells on the kit update's routed database and routed 45
nets again. Nothing was resized, buffered or moved, and timing did not
change (run eco2-1).

Compact derivative
------------------

Release 1.2's compact derivative has release 1.1's function, ports and pin
order in a die of 157.950 x 121.500 um (19,191 um2, 9.9% smaller). It was
built from synthesis on with the updated kit, so use it with the kit
update's library and extraction rules, as for the functional ECO. What you
change against release 1.1:

=================  ==========================================================
Item               Change
=================  ==========================================================
Abstract           ``build/handoff/compact/feldspar_dpd.lef``, SIZE 157.95 BY
                   121.5, origin 0 0. The macros stand on the south edge as
                   before, at other places.
Pin positions      The same pins on the same edges and layers, in release
                   1.1's order, but at new positions: each edge's pins are
                   spread evenly over its room, ``s_axis_*`` and ``m_axis_*``
                   over the north halves of the west and east edges, the
                   ``fb_`` pins over the 15.9 um between ``sums`` and
                   ``cap_z0`` on the south edge, and the rest across the
                   north edge. Take them from ``feldspar_dpd_pins.txt`` and
                   the abstract, not from release 1.1's.
Power hook-up      ``VDD`` and ``VSS`` are again the M9 mesh straps, 1.6 um
                   wide at a pitch of 10.8 um from 7.56 um off the west
                   edge, now 14 straps each instead of 15. Feed every strap,
                   as the IR figure assumes.
Clock arrival      The mean clock arrival at the port registers is about 24
                   ps earlier for ``clk`` and 25 ps later for ``fb_clk``
                   (table in Clocks and port budgets).
Timing models      ``feldspar_dpd_SS.lib``, ``_TT`` and ``_FF`` of the
                   derivative, whose arcs differ from release 1.1's.
=================  ==========================================================

The derivative draws 52.7 mW on the workload at TT, of which 17.8 mW is
standard cells and 34.9 mW the macros, and its worst static IR drop inside
the block is 1.35% (9.4 mV), so the 0.65% that is left for your grid is the
same. Its setup slack at SS is +64.9 ps and its hold slack at FF +11.6 ps
(run compact-2).

Spare-cell base
---------------

Release 1.3's base is the compact derivative made ready for fixes after
tape-out. It has release 1.2's outline, pins, pin positions, macros and
function, so it takes release 1.2's spot and hook-up unchanged:
``make check-handoff-spare`` finds its abstract and pin file equal to the
derivative's. Its views are in ``build/handoff/spare/`` (``make
handoff-spare``), with one more file:

==============================  ==================================================
File                            Contents
==============================  ==================================================
``feldspar_dpd_spares.tsv``     Every spare cell and tie: instance, cell, place,
                                orientation, island and clock domain
==============================  ==================================================

The base holds 58 islands of spare cells, 1,102 spares in all, each
within 25 um of every register, and a revision byte that a change in the
metal and via layers alone can set. The spares' inputs are tied low and
their gates' outputs are open, so they draw only leakage and, for the 116
spare flops, which are clocked and in the scan chains, clock power. The
timing models include the spare flops as registers with no timing arcs to
the ports.

Revision
~~~~~~~~

The ID register (address 0x0000) reads 0xFD500001 in the closures of
releases 1.0 to 1.3 and 0xFD500002 in release 1.4's. Bits 7:0 are the
revision. You read it with a REG_READ of address 0; the interface
description gives the packet. In the base each revision bit comes from one
of two tie cells that stand side by side in one row at 34.5, 53.0 um
(``u_stream_rx.u_revision.g_bit[N].u_high`` and ``u_low``), and the bit's
net is wired to the tie that 0x01 selects. A later metal-only change sets a
revision by moving each changed bit's net to its other tie, a wire of a few
tracks on M1 to M4, and leaves every cell where it is. ``make
revision-metal`` moves bit 3 in a copy of the base's final netlist and reads
0xFD500009 from it in a gate simulation of an ID read.

Metal-only ECO
--------------

Release 1.4's closure is the spare-cell base with one change in its metal
and via layers: a REG_READ that waits behind a reply of the update
controller returns the register as it stands when its reply is raised, so
that a REG_READ of STATE sent straight after a COMMIT shows an update that
has ended as ended (interface description, Reply order). Every other
behaviour is release 1.3's. Its cells, their places, the outline, pins,
pin order and the power grid are the base's, so it takes the base's spot
and hook-up unchanged: ``make check-handoff-metal`` found its abstract and
pin file equal to the base's. Its views are built in
``build/handoff/metal/`` (``make handoff-metal`` at commit cfdc2df), with
the spare map, whose last column marks each spare free or used. Its status
queue holds four packets, like those of releases 1.0 to 1.3, and a run of
rejected configuration beats right after samples at every input slot can
lose a status there; release 1.5 repairs it (see Status queue repair).

The change uses three spare gates of island ``spare_c16`` (a NOR2, an AND2
and an OR2) and the revision ties of bits 0 and 1, and it changes the masks
of V1, M2, V2, M3, V3 and M4 alone (``make metal-masks``). A host of
release 1.1 to 1.3 needs no change. A host that followed an update by
polling STATE may now take phase 0 in a REG_DATA as the update's end, even
when the REG_DATA leaves just ahead of the UPDATE_FAIL that ends it.

Known limitations
-----------------

- A reply that waits behind a COMMIT holds ``tready`` low and costs up to
  9.5 input slots, which counts against the host rule before an UPDATE.
- The host rule before an UPDATE allows nine slots, and three REG_WRITE or
  REG_READ packets with the command use all nine.
- Hold slack at FF is about 6.5 ps on the three released closures. The
  worst ends are direct scan hops, from one flop's output straight to the
  next flop's scan input. The derivative holds +11.6 ps at FF.
- The DRC deck ran on 45 of the die's 221 windows in each sign-off run.
- The SRAMs are black boxes in the GDS, and every figure that involves them
  (timing through them, power, IR drop) is an estimate.
- In the closures of releases 1.1 to 1.3, a REG_READ of STATE that waits
  behind a COMMIT returns STATE from the cycle after its argument beat, and
  can leave after an UPDATE_FAIL still showing the update running (see the
  interface description, Releases 1.1 to 1.3).
- In release 1.0's closures, replies can leave out of command order and
  CMD_ERROR's bits [21:16] differ between the two units (see the interface
  description, Release 1.0).
