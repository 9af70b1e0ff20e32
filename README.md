# Feldspar-DPD

Feldspar-DPD is a four-probe predistortion block for an over-the-air test
emulator. It applies a memory polynomial (orders 1 and 3, memory taps 0 to 3,
eight complex coefficients a probe) to four interleaved probe streams on one
AXI4-Stream input, and retrains one probe at a time by indirect learning from
the observation receiver's feedback. It is closed flat as one level,
`feldspar_dpd`, on the ASAP7 kit at 1.0 GHz at the slow corner, with about
50,000 cells and six SRAM macros.

![Routed layout of the kit update](runs/img/kit-update-1.png)

Release 1.1 hands off the functional ECO, a closure of the kit update's
routed database in which replies leave in command order and CMD_ERROR
returns the reported beat whole. The change is a patch against the frozen
RTL (`eco/rtl.patch`) and one against the frozen testbench
(`eco/tb.patch`), written into the routed netlist by a scripted edit of 21
cells (`eco/patch.tcl`) and proved equal to the patched RTL. It is signed
off with `signoff/feldspar_dpd_eco2.toml` in run eco2-1 (commit f225d58,
SIGNOFF PASS, recorded in `runs/signoff.csv`).

Release 1.0's two closures stay as they were and `make` still builds them
exactly:

- the original closure, on a 1.3:1 die of 166.374 x 127.980 um, signed off
  in run signoff-5 (commit dc30bda, SIGNOFF PASS, recorded);
- the kit update, an ECO of the original's routed database that takes the
  late kit update (no SLVT sequential cell, no AOI or OAI cell with three
  transistors in series, wire capacitance raised 10% on M1 to M3 and 6% on
  M4 to M7), signed off with `signoff/feldspar_dpd_eco.toml` in run
  kit-update-1 (same commit, SIGNOFF PASS, recorded).

Release 1.1 is commit 941d61e. Its release run, one `make signoff` with
`signoff run --release` on the three configurations and the project's own
checks and fault runs on the three layouts from a fresh clone, gave SIGNOFF
PASS on all three with every part passing (`runs/release-1.1.rst`). All
three configurations include the specification's limits unchanged, and
nothing is open. The frozen RTL is
commit 071752b (`runs/rtl-freeze.rst`).

## Targets

Figures name the run that made them. Runs signoff-5 and kit-update-1 are
from commit dc30bda and run eco2-1 from commit f225d58. "Placed" figures use
estimated wires and ideal clocks.

| Target | Specification | Original | Kit update | Functional ECO | Run |
|---|---|---|---|---|---|
| Core clock at SS, func and shift | 1.0 GHz, setup slack not negative | +59.9 ps | +49.5 ps (raised capacitance) | +49.7 ps (raised capacitance) | signoff-5, kit-update-1, eco2-1 |
| Hold, every mode and corner | not negative | +6.5 ps (FF) | +6.6 ps (FF) | +6.6 ps (FF) | signoff-5, kit-update-1, eco2-1 |
| Setup slack kept for the kit update | at least 30 ps at SS | +59.9 ps | - | - | signoff-5 |
| Throughput | at least 491.52 Msps | 491.52 Msps | 491.52 Msps | 491.52 Msps | bench workload in each |
| Latency, input register to output register | at most 14 cycles | 13 cycles | 13 cycles | 13 cycles | bench workload in each |
| One probe's update | at most 60,000 cycles | 53,164 cycles | 53,164 cycles | 53,164 cycles | bench workload in each |
| Cells | about 50,000 as placed | 50,832 placed, 55,216 final | 55,222 final | 55,243 final | place-1, signoff-5, kit-update-1, eco2-1 |
| SLVT share of cells | at most 35% | 7.6% | 7.6% | 7.6% | check-targets on each |
| Starting utilization | 56% | 56.0% (59.6% final) | 59.6% final | 59.6% final | place-1, check-targets |
| Outline | 1.3:1 die, at most 21,300 um2 | die 166.374 x 127.980 um (1.3000:1, 21,293 um2), core 160.650 x 123.660 um | the same, frozen | the same, frozen | signoff-5, kit-update-1, eco2-1 |
| Pin edges | in west, out east, feedback south | as specified | the same pins and order | the same pins and order | check-targets, check-handoff |
| Signal layers | M1 to M7, M8 and M9 power | as specified | as specified, M8 and M9 frozen | as specified, M8 and M9 frozen | check-targets, kit-update-1, eco2-1 |
| Clock slew at TT | at most 60 ps | 34.9 ps | 35.3 ps | 35.3 ps | signoff-5, kit-update-1, eco2-1 |
| Port registers near the mean clock arrival | within 30 ps | 6.7 ps | 7.3 ps | 7.4 ps | signoff-5, kit-update-1, eco2-1 |
| Setup and hold uncertainty, port budgets | as specified | sdc check passes | sdc check passes | sdc check passes | signoff-5, kit-update-1, eco2-1 |
| Static IR drop | at most 2% per rail | 1.35% | 1.35% | 1.35% | signoff-5, kit-update-1, eco2-1 |
| DRC, LVS | no class beyond a stock block's | none | none | none | signoff-5, kit-update-1, eco2-1 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 98.2% and 98.0%; 90% and 80% | the same | 98.3% and 98.2%; 90% and 80% (patched RTL) | signoff-5, kit-update-1, eco2-1 |
| Banned cells | none after the kit update | 6 instances | none | none | check-eco, kit-update-1, eco2-1 |
| Macros, pins, power grid | unchanged by the ECOs | - | unchanged | unchanged | frozen, check-eco |
| ECO size | three times the change (plan) | - | 12 added, 0 moved, 36 nets | 21 added, 0 moved, 49 nets | kit-update-1, eco2-1 |

Power is 53.0 mW on the workload for the original, and 53.2 mW for the kit
update and the functional ECO. Power, IR drop and timing through the SRAMs
rest on typical-only macro views and 3 mW a macro, so they are estimates.
The SRAMs are drawn in the GDS as black boxes from their LEF, because the
kit ships no layout for them.

## Known limitations

- A reply that waits behind a COMMIT holds `s_axis_tready` low for up to 20
  cycles, and costs up to 9.5 input slots, which count against the host
  rule before an UPDATE.
- The host rule before an UPDATE allows nine input slots, and three
  REG_WRITE or REG_READ packets with the command use all nine.
- Hold margin at FF is about 6.5 ps on every closure, on direct scan hops.
- Seven mutants survive on both the frozen and the patched RTL. The
  testbench description gives the reason for each, and the pivot overflow
  code is checked by the solver's unit testbench instead. The mutant draw
  put none in the logic that the functional ECO adds.
- The DRC deck runs on 45 of the die's 221 windows, and the inside of the
  SRAMs is unchecked.
- The kit update's swap of banned sequential cells has never met an
  instance, since the design has none.
- In release 1.0's closures, replies can leave out of command order (a
  REG_READ straight after a COMMIT or REVERT is answered first), and
  CMD_ERROR's bits [21:16] are returned as sent by the packet decoder and
  as zero by the update controller. Release 1.1 fixes both.

## Use

The test command is `make ci`. It runs the model's tests, the solver's unit
testbench, the four-state reset checks on the frozen RTL, the patched RTL
and the placed netlist, the bench on the frozen RTL, the patches applied to
copies of the RTL and testbench with the sign-off subset for the patched
RTL (bench with the `cmd_error` run, coverage and mutants), the flow
through global placement with its floorplan check, equivalence of the
placed netlist to the RTL, the scan shift simulation, the early sign-off
run on the placed layout, the kit copy of the late update with its
capacitance check, the first closure's route, and checks that both ECO
configurations read. Each check also runs once on a seeded fault that it
must catch.

CI leaves to `make signoff`: the frozen RTL's coverage and mutants, the
whole sign-off command on the three configurations, the kit update and the
functional ECO with their hand-off views, the scan shift, four-state and
equivalence checks of the three final netlists, the clock, target, ECO and
hand-off checks of the three layouts, and the fault runs of those checks,
of the ECOs' guards and of the patched testbench on release 1.0's RTL.

`make` runs synthesis and the layout to the final routed database and GDS,
the kit update's ECO on that database (`build/kit_update/`), the functional
ECO on the kit update's database (`build/eco2/`), and the hand-off views of
the three closures (`build/handoff/original/`, `build/handoff/kit_update/`
and `build/handoff/functional/`: GDS, LEF, Liberty for SS, TT and FF,
netlist, SPEF for each corner, SDC for each mode and the pin order). `make
signoff` runs the whole sign-off on the three configurations and the
project's own checks on the three layouts; `SIGNOFF_FLAGS=--release` makes
it a release run. Every result is rebuilt from committed files into
`build/`, and the frozen `rtl/` and `tb/` are never changed by the patches.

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
- `doc/integration.rst`: the integration notes for the three closures.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the runs and their records.
- `tools/README.rst`: the tools, their versions and which runs each step.
