# Feldspar-DPD

Feldspar-DPD is a four-probe predistortion block for an over-the-air test
emulator. It applies a memory polynomial (orders 1 and 3, memory taps 0 to 3,
eight complex coefficients a probe) to four interleaved probe streams on one
AXI4-Stream input, and retrains one probe at a time by indirect learning from
the observation receiver's feedback. Each closure is flat, on the ASAP7 kit at
1.0 GHz at the slow corner, with about 50,000 cells and six SRAM macros.

The project holds eight closures of the block, each a sign-off level of
its own. Seven run the core at 1.0 GHz; the fast grade runs it at 1.2288 GHz.
The build makes and signs off seven of them; the metal-only ECO's steps
left it with release 1.5 and run at commit cfdc2df:

| Level | Closure | Release | Built from | Die | Signed off in |
|---|---|---|---|---|---|
| `feldspar_dpd` | Original | 1.0 | frozen RTL, installed kit | 166.374 x 127.980 um | signoff-5 |
| `feldspar_dpd_eco` | Kit update | 1.0 | ECO of the original's routed database on the kit copy | the same | kit-update-1 |
| `feldspar_dpd_eco2` | Functional ECO | 1.1 | ECO of the kit update's routed database, patched RTL | the same | eco2-1 |
| `feldspar_dpd_compact` | Compact derivative | 1.2 | patched RTL, synthesis and layout on the kit copy | 157.950 x 121.500 um | compact-2 |
| `feldspar_dpd_spare` | Spare-cell base | 1.3 | patched RTL with the revision patch, synthesis and layout on the kit copy, with spare cells | the same | spare-2 |
| `feldspar_dpd_metal` | Metal-only ECO | 1.4 | change in metal and vias alone on the base's routed database, on three spare gates (steps at commit cfdc2df) | the same | metal-1, and metal-2 with the longer `state_wait` (PASS, record unchanged) |
| `feldspar_dpd_queue` | Status queue repair | 1.5 (in progress) | release 1.4's RTL with a status queue of six packets, synthesis and layout on the kit copy as the base, with spare cells | the same | queue-1 (SIGNOFF PASS) |
| `feldspar_dpd_fast` | Fast grade | 1.5 (in progress) | release 1.4's RTL with a status queue of six packets, synthesis and layout on the kit copy at 1.2288 GHz, with spare cells | the same | not signed off: fast-3 ends SIGNOFF OPEN on the throughput goal |

Release 1.5, in progress, repairs the status queue of the 1.0 GHz line and
adds the fast grade. In releases 1.0 to 1.4 the status queue holds four
packets, and a run of rejected configuration beats right after samples at
every input slot can fill it, so that a status raised then, such as an
update's own, is lost with `STATE.dropped` set. Release 1.5's function is
release 1.4's with a queue of six packets (`eco/status.patch`). Six is the
most that any input the interface allows can hold there at one edge, which
the plan derives (Status queue repair, Status queue) and
`model/status_queue.py` finds by a search over every such input.
`eco/tb_status.patch` drives such runs in `cmd_error` and `state_wait`,
and `make queue-bench-status-fault` and `make fast-bench-status-fault` show
each of them losing a status on release 1.4's RTL, at 1.0 GHz and at
1.2288 GHz.

The status queue repair closes that function at 1.0 GHz as a new closure
of the spare-cell base from synthesis on, since a metal-only change cannot
add the two places (128 flops with their select and count). It keeps the
base's outline, pins and their positions, power grid, spare islands,
constraints and settings, release 1.4's revision ties (ID 0xFD500002) and
the 13-cycle latency. Its configuration is
`signoff/feldspar_dpd_queue.toml`, with the specification's locked limits
unchanged, and `make queue handoff-queue` builds it and its views with the
spare map into `build/queue/` and `build/handoff/queue/`. It is signed off
in run queue-1 (commit 58584a7, SIGNOFF PASS with the limits unchanged,
recorded in `runs/signoff.csv`): setup +72.4 ps at SS, hold +11.6 ps at FF,
58,175 cells, 53.39 mW, and every status of the runs of rejected beats
leaves in the bench and in the gate simulation of the final netlist
(`runs/queue-1.rst`).

The metal-only ECO is no step of the status queue repair: its script `eco/metal.tcl` and its
layout steps and checks (`eco/metal_eco.mk`, `tests/metal_eco.mk`,
`signoff/feldspar_dpd_metal.toml`) stay in the tree, outside the build and
CI, and run at commit cfdc2df (release 1.4). Release 1.4's RTL and
testbench copies (`make metal-sources`) stay in the build.

The fast grade closes the same function at 1.2288 GHz with the feedback
clock at 153.6 MHz, for an emulator that carries four probes at 153.6 Msps
each, as a new tape-out base. It keeps release 1.4's outline, pins and
their positions, spare islands, revision 0x02 and its 13-cycle latency (no
path of the trials fast-place-0 and fast-place-1 needed a change of RTL for
timing). It differs from the status queue repair in its clocks and
constraints (`constraints/fast`), two repair settings and its testbench's
clocks and pacing (`eco/tb_fast.patch`). Its configuration is
`signoff/feldspar_dpd_fast.toml`, with the grade's own locked limits, and
`make fast handoff-fast` builds it and its views into `build/fast/` and
`build/handoff/fast/`. Every sign-off check passes in run fast-3 (commit
eb59cc9) but one goal: the workload's throughput reads 613.34 Msps against the
specification's 614.4. At two cycles of 813.8 ps a beat the block has
exactly the slots that four probes at 153.6 Msps fill, so each in-band
configuration beat costs a sample; no design of this function at this
clock reaches the goal on this workload (see the plan, Fast grade). The
item stands in `signoff/pending`, so the grade is open, not signed off.
The release run of release 1.5 has not been made yet.

Release 1.4 added the metal-only ECO, the first change after tape-out made
on the spare-cell base in its metal and via layers alone. A REG_READ whose
reply waits behind a reply of the update controller is read again in every
cycle of its wait, so that a REG_READ of STATE sent straight after a
COMMIT returns STATE as it is when its reply is raised and no longer shows
an update running after its UPDATE_FAIL (review finding ER-5). The change
(`eco/metal.patch`) takes a NOR2, an AND2 and an OR2 of one spare island,
and moves revision bits 0 and 1 to their other ties (ID 0xFD500002). No
cell is added, removed, moved or resized; twelve nets are routed again,
and six masks change (V1, M2, V2, M3, V3, M4). Its configuration is
`signoff/feldspar_dpd_metal.toml`, and at commit cfdc2df `make metal` runs
the ECO script (`eco/metal.tcl`) on the base's final database into
`build/metal/`. It is
signed off in run metal-1 (commit c52544d, SIGNOFF PASS, recorded in
`runs/signoff.csv`).

![Spare islands and revision ties of the spare-cell base, highlighted](runs/img/spare-2-spares.png)

Release 1.3 added the spare-cell base: the compact derivative made ready for
fixes after tape-out by a change in the metal and via layers alone. It
carries 58 islands of spare cells (1,102 spares: NAND2, NOR2, AND2, OR2,
XOR2, XNOR2, AOI21, AOI22, OAI21, OAI22, AO22 as a mux, INV, two buffers
and two clocked, scanned flops each, 1.7% of the standard-cell area) on a
grid over the core, four of them on `fb_clk` beside the feedback FIFO,
with every register within 25 um of a spare of each kind. The ID
register's revision byte (0x01 of 0xFD500001) comes from pairs of tie
cells (`eco/revision.patch`), so that a metal change can set any value.
Every macro gets M7 straps of its own, and the scan chains are restitched
by clock leaf after the tree, which cuts the padded scan hops from 3,192 to
1,993 at the same hold margin. Its configuration is
`signoff/feldspar_dpd_spare.toml`, and `make spare` builds it into
`build/spare/` with the settings of `flow/spare.tcl` over the
derivative's. It is signed off in run spare-2 (commit 2fa8d5a, SIGNOFF
PASS, recorded in `runs/signoff.csv`).

Release 1.2 added the compact derivative: release 1.1's function (replies in
command order, CMD_ERROR returned whole) in a die of 19,191 um2, 9.9% smaller
than the released one, for an emulator that carries four instances. It is a
new closure from synthesis on, on the kit update's copy of the kit
(`build/kit_update/kit`: no SLVT sequential cell, no AOI or OAI cell with
three transistors in series, wire capacitance raised 10% on M1 to M3 and 6% on
M4 to M7), with its core at 62% starting utilization, the same ports, pin
order, clocks and modes, and the released layout scripts run with the settings
of `flow/compact.tcl`. Its configuration is
`signoff/feldspar_dpd_compact.toml`, and `make compact` builds it into
`build/compact/`. It is signed off in run compact-2 (commit ec76cf6, SIGNOFF
PASS, recorded in `runs/signoff.csv`).

Release 1.4 is commit cfdc2df. Its release run, one `make signoff` with
`signoff run --release` on the six configurations and the project's own
checks and fault runs on the six layouts from a fresh clone, gave SIGNOFF
PASS on all six with all 66 parts passing, in 168 minutes, with at least
9.2 GB of memory left (`runs/release-1.4.rst`). Release 1.3 is commit
716f50d (`runs/release-1.3.rst`), release 1.2 commit 79ffc8b
(`runs/release-1.2.rst`) and release 1.1 commit 941d61e
(`runs/release-1.1.rst`).

Release 1.1's functional ECO is a patch against the frozen RTL
(`eco/rtl.patch`) and one against the frozen testbench (`eco/tb.patch`),
written into the kit update's routed netlist by a scripted edit of 21 cells
(`eco/patch.tcl`). Release 1.0's two closures are the original and the kit
update, an ECO of the original's routed database that takes the late kit
update. The three released closures stay as they were, and `make` still
builds them exactly: their records in `runs/signoff.csv` still match. The
frozen RTL is commit 071752b (`runs/rtl-freeze.rst`).

## Targets

Figures name the run that made them. Runs signoff-5 and kit-update-1 are
from commit dc30bda, run eco2-1 from commit f225d58, runs
compact-place-1 and compact-2 from commits dee5325 and ec76cf6, runs
spare-place-1 and spare-2 from commits 8205ea6 and 2fa8d5a, run metal-1
from commit c52544d, run fast-place-1 from commit 71ba32f, and run fast-3
from commit eb59cc9, and run queue-1 from commit 58584a7. The own
clock check's figures were read on the same layouts. "Placed"
figures use estimated wires and ideal clocks.

| Target | Specification | Original | Kit update | Functional ECO | Compact derivative | Spare-cell base | Metal-only ECO | Status queue repair | Fast grade | Run |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| Core clock at SS, func and shift | 1.0 GHz (fast grade 1.2288 GHz), setup slack not negative | +59.9 ps | +49.5 ps (raised capacitance) | +49.7 ps (raised capacitance) | +64.9 ps (raised capacitance) | +61.1 ps (raised capacitance) | +61.1 ps (raised capacitance) | +72.4 ps (raised capacitance) | +44.7 ps at 1.2288 GHz (raised capacitance) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Hold, every mode and corner | not negative | +6.5 ps (FF) | +6.6 ps (FF) | +6.6 ps (FF) | +11.6 ps (FF, shift), +13.7 ps (FF, func) | +11.8 ps (FF, shift), +13.5 ps (FF, func) | +11.5 ps (FF, shift), +13.5 ps (FF, func) | +11.6 ps (FF, shift and func) | +12.0 ps (FF, shift), +13.8 ps (FF, func) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Setup slack kept for the kit update | at least 30 ps at SS | +59.9 ps | - | - | - (built on the updated kit) | - (built on the updated kit) | - (built on the updated kit) | - (built on the updated kit) | - (built on the updated kit) | signoff-5, fast-3, queue-1 |
| Throughput | at least 491.52 Msps (fast grade 614.4 Msps) | 491.52 Msps | 491.52 Msps | 491.52 Msps | 491.52 Msps | 491.52 Msps | 491.52 Msps | 491.52 Msps | 613.34 Msps against the grade's 614.4 Msps: open (see below) | bench workload in each, fast-3, queue-1 |
| Latency, input register to output register | at most 14 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | 13 cycles | bench workload in each, fast-3, queue-1 |
| One probe's update | at most 60,000 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | 53,022 cycles | bench workload in each, fast-3, queue-1 |
| Cells | about 50,000 as placed | 50,832 placed, 55,216 final | 55,222 final | 55,243 final | 50,857 placed, 58,389 final | 51,126 placed, 55,895 final | 55,895 final, the base's cells | 52,371 placed, 58,175 final | 52,578 placed, 57,382 final | place-1, signoff-5, kit-update-1, eco2-1, compact-place-1, compact-2, spare-place-1, spare-2 , metal-1, fast-3, queue-1 |
| SLVT share of cells | at most 35% | 7.6% | 7.6% | 7.6% | 4.1% | 4.3% | 4.3% | 5.0% | 6.1% | check-targets on each, fast-3, queue-1 |
| Starting utilization | 56%; 62% for the derivative | 56.0% (59.6% final) | 59.6% final | 59.6% final | 62.2% (67.3% final) | 62.8% (67.0% final) | the base's (67.0% final) | 63.4% (68.1% final) | 63.5% (68.1% final) | place-1, compact-place-1, check-targets, compact-2, spare-place-1, spare-2 , metal-1, fast-3, queue-1 |
| Outline | 1.3:1 die, at most 21,300 um2 | die 166.374 x 127.980 um (1.3000:1, 21,293 um2), core 160.650 x 123.660 um | the same, frozen | the same, frozen | die 157.950 x 121.500 um (1.3000:1, 19,191 um2), core 152.226 x 117.180 um | the derivative's | the base's, frozen | the base's (19,191 um2) | release 1.4's (19,191 um2) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Pin edges | in west, out east, feedback south | as specified | the same pins and order | the same pins and order | the same pins and order, new positions | the derivative's pins, order and positions | the base's pins, order and positions, frozen | the base's pins, order and positions | release 1.4's pins, order and positions | check-targets, check-handoff, fast-3, queue-1 |
| Signal layers | M1 to M7, M8 and M9 power | as specified | as specified, M8 and M9 frozen | as specified, M8 and M9 frozen | as specified | as specified | as specified, V4 to M9 frozen | as specified | as specified | check-targets, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Clock slew at TT | at most 60 ps (own check: every tree pin at TT) | 34.9 ps (own check 44.7 ps; 54.7 at SS, 40.5 at FF) | 35.3 ps (own check 46.3 ps; 56.7 at SS, 42.0 at FF) | 35.3 ps (own check 46.3 ps; 56.7 at SS, 42.0 at FF) | 39.6 ps (own check 45.3 ps; 58.4 at SS, 42.7 at FF) | 32.1 ps (own check 49.3 ps; 58.5 at SS, 46.0 at FF) | 32.1 ps (own check 49.3 ps; 58.5 at SS, 46.0 at FF) | 32.2 ps (own check 52.4 ps; 71.7 at SS, 48.8 at FF) | 37.2 ps (own check 47.5 ps; 54.8 at SS, 44.7 at FF) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2; check-clocks on each , metal-1, fast-3, queue-1 |
| Port registers near the mean clock arrival | within 30 ps | 6.7 ps | 7.3 ps | 7.4 ps | 13.8 ps | 10.6 ps | 10.7 ps | 11.6 ps (own check 11.7 ps) | 11.3 ps (own check 10.4 ps) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Setup and hold uncertainty, port budgets | as specified | sdc check passes | sdc check passes | sdc check passes | sdc check passes | sdc check passes | sdc check passes | sdc check passes | sdc check passes, against the grade's limits | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Static IR drop | at most 2% per rail | 1.35% | 1.35% | 1.35% | 1.35% | 1.35% | 1.35% | 1.35% | 1.49% | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| DRC, LVS | no class beyond a stock block's | none | none | none | none | none | none | none | none | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.2% and 98.0%; 90% and 75% to 80% (see below) | the same | 98.3% and 98.2%; 90% and 75% to 80% (patched RTL) | the same as the functional ECO | 98.3% and 98.2%; 93% and 75% to 80% (patched RTL with the revision patch) | 98.3% and 98.2%; 90% and 75% to 80% (changed RTL); 98.4% and 98.3% in metal-2 | 98.3% and 98.2%; 93% and 80% (release 1.5's RTL and testbench) | 98.3% and 98.2%; 93% and 80% (the grade's testbench) | signoff-5, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Banned cells | none after the kit update | 6 instances | none | none | none at any stage | none at any stage | none | none at any stage | none at any stage | check-eco, kit-update-1, eco2-1, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| Macros, pins, power grid | unchanged by the ECOs | - | unchanged | unchanged | new outline, same grid pitches | the derivative's outline and pins, M7 pairs over each macro | the base's, frozen with its cells, places, clock tree and layers V4 to M9 | the base's outline, pins and grid, M7 pairs over each macro | the base's outline, pins and grid, M7 pairs over each macro | frozen, check-eco, compact-2, spare-2 , metal-1, fast-3, queue-1 |
| ECO size | three times the change (plan) | - | 12 added, 0 moved, 36 nets | 21 added, 0 moved, 49 nets | - (a new closure) | - (a new closure) | 0 added, removed, resized or moved; 12 nets routed again (sign-off counts 10), 3 spares used | - (a new closure) | - (a new closure) | kit-update-1, eco2-1 , metal-1, fast-3, queue-1 |
| Masks changed by the ECO | metal and vias alone (plan) | - | - | - | - | - | 6: V1, M2, V2, M3, V3, M4 | - | - | metal-masks on metal-1, fast-3, queue-1 |
| Spare cells | 1% to 2% of the standard-cell area, islands in every unit, fb_clk islands by the FIFO | - | - | - | - | 1,102 spares and 58 ties in 58 islands (148.8 um2, 1.7%), 4 on fb_clk; every unit of 100 registers or more holds islands | 1,099 free, 3 used (marked in the spare map) | the base's: 1,102 spares and 58 ties in 58 islands, 4 on fb_clk | the base's: 1,102 spares and 58 ties in 58 islands (148.8 um2, 1.7%), 4 on fb_clk | spare-place-1, check-spares , check-spares-metal, fast-3, queue-1 |
| Distance from a register to the nearest spare | at most 25 um (plan) | - | - | - | - | 22.2 um (gates), 21.4 um (flops on clk), 17.5 um (flops on fb_clk) | 22.2 um with the used spares left out (OR2 21.8 um, AND2 21.7 um) | 22.0 um (gates), 21.2 um (flops on clk), 18.8 um (flops on fb_clk) | 22.2 um (gates), 21.4 um (flops on clk), 18.0 um (flops on fb_clk) | check-spares on spare-2 , check-spares-metal, fast-3, queue-1 |
| Revision byte | any value by a metal change; reads 0xFD500001 (0xFD500002 in releases 1.4 and 1.5) | constant | constant | constant | constant | tie pairs; bit 3 moved in metal proved equal to revision 0x09 | 0x02 by bits 0 and 1 moved in metal; reads 0xFD500002 | tie pairs, 0x02; reads 0xFD500002 | tie pairs, 0x02; reads 0xFD500002 | revision-metal, bench workload , revision-read-metal, state_wait, fast-3, queue-1 |

On the workload at TT the original draws 53.03 mW, the kit update 53.18 mW,
the functional ECO 53.19 mW, the compact derivative 52.69 mW, the
spare-cell base and the metal-only ECO 53.24 mW each, the status queue
repair 53.39 mW (run queue-1), and the fast grade 62.59 mW at 1.2288 GHz
(38.6 mW of it in the macros, run fast-3). Sign-off
adds the specification's 3 mW for each macro to the power that the SRAM
views give, so the six macros take 34.9 mW in every closure and the
standard cells 18.1 mW (original: 5.94 mW sequential, 9.38 mW
combinational, 2.77 mW clock), 18.3 mW (functional ECO), 17.8 mW
(derivative: 5.95, 9.41 and 2.39 mW) and 18.3 mW (base: 6.17, 9.32 and
2.83 mW, the clock tree reaching the spare flops) and 18.5 mW (status
queue repair: 6.10, 9.43 and 2.94 mW), and the IR analysis
carries both shares. In the base the worst drop stays 1.35% at `coef`'s
supply pin, while the largest at `cap_y1`, which had no M7 strap over it,
falls from 8.4 to 3.0 mV (run spare-2). Power, IR drop and timing through the SRAMs rest on typical-only
macro views, so they are estimates. The SRAMs are drawn in the GDS as black
boxes from their LEF, because the kit ships no layout for them.

Every level's control mutants read 75% or 80%. The convolver's mutant
`start | second` stuck at 1 in `stage7_enable` (`cmul_16x14.sv` line 144,
number 103 in the frozen RTL's draw and 102 in the patched RTL's) is
replaced when its proof ends within the command's budget of 21 s of CPU
time, and survives when it does not. In every stored run here the proof
took 5 to 12 s, so these levels read 80%; on a slower machine it can run
out, which gives 75%. Both figures pass the specification's 70%.

## Known limitations

- A reply that waits behind a COMMIT holds `s_axis_tready` low for up to 20
  cycles, and costs up to 9.5 input slots, which count against the host
  rule before an UPDATE.
- The host rule before an UPDATE allows nine input slots, and three
  REG_WRITE or REG_READ packets with the command use all nine.
- Hold margin at FF is about 6.5 ps on the three released closures, on
  direct scan hops. The derivative pads those hops to 15 ps in its flow and
  holds +11.6 ps at FF, and the base +11.8 ps, on a reset synchronizer's
  bypass in scan shift.
- The base's spare gates cannot be tested, which costs about 1.5 points of
  fault coverage by a pin count; the project runs no ATPG to measure it.
- The base's clock tree has 262 more buffers than the derivative's and
  draws 0.44 mW more. A tree-stage trial without the spare flops' sinks
  puts none of the buffers on them, and 42 come from the 48 ps slew
  target; the rest come with the base's own synthesis and placement and
  were not split further.
- The proof of the metal-only ECO's netlist against the base's RTL ends
  undecided rather than naming the change; the testbench's fault run on
  the base's RTL names it.
- `state_wait` drives waits behind a COMMIT and a REVERT, `fb_live`
  falling and rising inside waits and, on release 1.4, `dropped` read in
  waits (`eco/tb_wait.patch`). A status dropped inside a wait cannot
  happen, and a REG_READ straight behind a COEF_READ does not wait, so
  neither is driven; ALIGN_RESULT and the UPDATE_FAIL reasons other than 6
  and 8 ending inside a wait are not driven. In release 1.5 no allowed
  input sets `dropped`, so it is read only clear and the logic that sets
  it is not driven.
- The released closures of releases 1.0 to 1.4 keep their status queue of
  four packets, a defect that release 1.5 repairs: a run of rejected
  configuration beats right after samples at every input slot can fill it,
  and a status raised then, an update's own among them, is lost with
  `STATE.dropped` set. A host of those releases that sends only
  well-formed packets loses none, since those need at most three places.
- Release 1.5's depth of six rests on a search over a model of the
  interface description's timing (`model/status_queue.py`), not on a proof
  over the RTL. The testbench drives the inputs that the search finds
  worst, and a queue of five fails there (run fast-2, at the fast grade).
- The status queue repair reads ID 0xFD500002, release 1.4's, so software
  cannot tell by the ID whether a block can lose a status in a run of
  rejected beats. The revision ties allow another value, which would be a
  change of the documented ID and is not made.
- The fast grade is open, not signed off: its workload throughput reads
  613.34 Msps against the specification's 614.4 Msps, since at 1.2288 GHz
  the block's input slots equal what four probes at 153.6 Msps send, and
  each in-band configuration beat costs a sample (at most 613.53 Msps is
  reachable on the workload). The item stands in `signoff/pending`.
- At the fast grade a host must give back, by leaving input slots free,
  every slot that its configuration traffic costs before an update's
  capture; the testbench drives this for the nine slots of three packets
  and the command only.
- `make signoff` with release 1.5's plan (the status queue repair's lane,
  command, checks and testbench fault run added, the metal-only ECO's
  taken out) ran once at commit 49fb3f0 in a build folder that already
  held the fast grade, the base and the repair: all 77 parts passed, in
  225 minutes, with SIGNOFF PASS on six levels and SIGNOFF OPEN on
  the fast grade's throughput item alone, each record matching
  `runs/signoff.csv`. It was not a release run and did not start empty.
- No release run of release 1.5 has been made yet. From release 1.4's
  parts, with the metal-only ECO's part replaced by the status queue
  repair's (run queue-1, 43 minutes) and the fast grade's (run
  fast-3, 44 minutes), and the two testbench fault runs (about 9 minutes
  each, in a layout lane), `make signoff` over the seven levels should
  take about 3.7 hours here.
- A metal-only fix must route its own antenna protection by layer changes,
  since the kit has no antenna rules and its library no diode cell.
- The base's tightest global-route spot reads 102% of what detailed
  routing can fill, over `cap_y0`'s west edge; detailed routing left no
  violation.
- Seven mutants survive on both the frozen and the patched RTL. The
  testbench description gives the reason for each, and the pivot overflow
  code is checked by the solver's unit testbench instead. The mutant draw
  put none in the logic that the functional ECO adds, nor in the metal-only
  ECO's new term.
- The DRC deck runs on 45 of the released die's 221 windows and on 42 of
  the derivative's and the base's 208, and the inside of the SRAMs is
  unchecked.
- The kit update's swap of banned sequential cells has never met an
  instance, since the design has none.
- In the closures of releases 1.1 to 1.3, a REG_READ of STATE that waits
  behind a COMMIT returns STATE from the cycle after its argument beat, and
  can still show an update running after its UPDATE_FAIL. Release 1.4
  fixes it.
- `make signoff` took 168 minutes for the six levels on this machine
  (release 1.4), and would take about 6 hours on one half as fast, where
  4.5 hours was the aim. Memory allows only one sign-off command at a time,
  and no testbench build of its own beside one: each takes about 15 GB.
- In release 1.0's closures, replies can leave out of command order (a
  REG_READ straight after a COMMIT or REVERT is answered first), and
  CMD_ERROR's bits [21:16] are returned as sent by the packet decoder and
  as zero by the update controller. Release 1.1 fixes both.

## Use

The test command is `make ci`. It runs the model's tests (with the search
for the status queue's depth and its check of the queue patch), the solver's unit
testbench, the patches applied to copies of the RTL and testbench with the
four-state reset check of the patched RTL and its sign-off subset (bench with
the `cmd_error` run, coverage and mutants), the kit copy of the late update,
checks that the ECO, derivative and base configurations read, release 1.4's
patches and release 1.5's applied to copies of the RTL and testbench with
checks that the status queue repair's and the fast grade's configurations
read, the status queue repair's sign-off subset (bench with every run, the
runs of rejected beats among them), and the flows of both levels through
global placement with their floorplan checks, early sign-off runs on the
placed layouts, equivalence of the placed netlists to their RTL and the
scan shift simulations. The floorplan check, the stage check of banned
cells, equivalence and the scan shift each also run once on a seeded fault
that they must catch, on the fast grade. The spare-cell base's flow and
stage fault, which CI ran up to release 1.4, are left to `make signoff`.
A trial of `.ci/run` on a clean clone of commit 58584a7 with an empty HOME
passed its 30 steps in 36 minutes on this machine, and its synthesized
netlist and placed DEF of the status queue repair were byte for byte those
of run queue-1.

CI leaves to `make signoff`: the frozen RTL's bench, coverage, mutants and
four-state runs, since `rtl/` and `tb/` are frozen and `tb/` is locked; the
original flow with its floorplan, equivalence, scan and four-state checks and
their faults; the whole sign-off command on the seven configurations, with
`state_wait` on the changed RTL and in gate simulation; the kit update, the
functional ECO, the derivative, the base, the status queue repair and the
fast grade with their hand-off views; the scan shift, four-state and
equivalence checks of the final netlists; the clock, target, ECO and
hand-off checks of the layouts, the spare distances and the ID reads; and
the fault runs of those checks, of the ECOs' guards, of the kit copy's
capacitance check, of the patched testbench on release 1.0's RTL, of
release 1.4's testbench on the base's RTL and of release 1.5's testbench on
release 1.4's RTL at both clocks (`make queue-bench-status-fault` and `make
fast-bench-status-fault`). The metal-only ECO's layout, views and checks
(wiring and masks against the base's among them) are no longer part of
`make signoff` or CI, and run at commit cfdc2df.

`make` runs synthesis and the layout to the final routed database and GDS,
the kit update's ECO on that database (`build/kit_update/`), the functional
ECO on the kit update's database (`build/eco2/`), and the hand-off views of
the three released closures (`build/handoff/original/`,
`build/handoff/kit_update/` and `build/handoff/functional/`: GDS, LEF,
Liberty for SS, TT and FF, netlist, SPEF for each corner, SDC for each mode
and the pin order). `make compact handoff-compact` builds the derivative and
its views (`build/handoff/compact/`), and `make spare handoff-spare` the
base and its views with the spare map (`build/handoff/spare/`), and `make
queue handoff-queue` the status queue repair and its views with the spare
map (`build/handoff/queue/`), and `make fast handoff-fast` the fast grade and its views with the spare map
(`build/handoff/fast/`). `make signoff` runs the whole sign-off on the
seven configurations and the project's own checks on the seven layouts;
`SIGNOFF_FLAGS=--release` makes it a release run. Every result is rebuilt
from committed files into `build/`, and the frozen `rtl/` and `tb/` are never
changed by the patches.

`make signoff` runs in phases (`scripts/signoff_parts.sh`, with the plan
in `tests/signoff.mk`): the kit copy and the patched sources, then the
seven layouts in five lanes side by side, then the sign-off commands one
at a time with the own checks and fault runs beside them. Each part logs
to `build/signoff/parts/`. The commands take a pinned 12 cores on the
frozen RTL's two levels and 8 on the patched RTL's five
(`SIGNOFF_JOBS` and `SIGNOFF_JOBS_FUNCTIONAL`),
the most with which their testbench builds fit in 48 GB. Release 1.1's
release run of three levels took 89 minutes here, release 1.2's of four
117 minutes, release 1.3's of five 150 minutes, and release 1.4's of six
168 minutes with at least 9.2 GB of memory left (`runs/release-1.4.rst`).
The fast grade's part runs without the release bars, since its throughput
goal stands in `signoff/pending`, and ends SIGNOFF OPEN, which the part
reports as open and not as signed off.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.
Python 3 with NumPy and pytest runs the reference model, and GNU patch
applies the functional ECO's patches.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, update,
  memories, clocks and resets, floorplan, power and timing budget.
- `doc/solver.rst`: the solver's bit-exact arithmetic.
- `doc/interface.rst`: ports, registers, packets and where requests meet.
- `doc/integration.rst`: the integration notes for the seven closures.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the runs and their records.
- `tools/README.rst`: the tools, their versions and which runs each step.
