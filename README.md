# Feldspar-DPD

Feldspar-DPD is a four-probe predistortion block for an over-the-air test
emulator. It applies a memory polynomial (orders 1 and 3, memory taps 0 to 3,
eight complex coefficients a probe) to four interleaved probe streams on one
AXI4-Stream input, and retrains one probe at a time by indirect learning from
the observation receiver's feedback. It is closed flat as one level,
`feldspar_dpd`, on the ASAP7 kit at 1.0 GHz at the slow corner, with about
50,000 cells and six SRAM macros.

![Routed layout](runs/img/route-2.png)

The original closure is signed off: the whole sign-off run signoff-2 at
commit 03d1c1c gave SIGNOFF PASS, and the project's own checks (clocks,
targets, scan shift through every chain, four-state reset checks, and
equivalence of the final netlist to the RTL) passed on the same layout.
`make signoff` at commit 4b0f782, on the same layout, then ran the whole
sign-off again (SIGNOFF PASS, 29 checks, the record check included) and
every own check, with 8 passed and 0 failed. The RTL is
frozen at commit 071752b with a die of 164.970 x 127.980 um
(`runs/rtl-freeze.rst`). The late kit update has not been taken yet.

## Targets

Figures name the run and the commit that made them. "Placed" figures use
estimated wires and ideal clocks.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, func and shift | 1.0 GHz, setup slack not negative | +68.1 ps setup, every mode and corner | signoff-2 |
| Hold, every mode and corner | not negative | +5.2 ps (FF) | signoff-2 |
| Setup slack kept for the kit update | at least 30 ps at SS | +68.1 ps | signoff-2 |
| Throughput | at least 491.52 Msps | 491.52 Msps | signoff-2, bench workload |
| Latency, input register to output register | at most 14 cycles | 13 cycles | signoff-2, bench workload |
| One probe's update | at most 60,000 cycles | 53,164 cycles | signoff-2, bench workload |
| Cells | about 50,000 as placed | 50,832 placed, 55,465 after the clock tree and ECO | place-1, signoff-2 |
| SLVT share of cells | at most 35% | 4.8% | signoff-2, check-targets |
| Starting utilization | 56% | 56.0% (59.7% final) | place-1, signoff-2 |
| Outline | rectangle, 1.3:1 | core 160.650 x 123.660 um (1.299:1) | signoff-2, check-targets |
| Pin edges | in west, out east, feedback south | as specified | signoff-2, check-targets |
| Signal layers | M1 to M7, M8 and M9 power | as specified | signoff-2, check-targets |
| Clock slew at TT | at most 60 ps | 37.9 ps | signoff-2 |
| Port registers near the mean clock arrival | within 30 ps | 10.6 ps | signoff-2 |
| Setup and hold uncertainty, port budgets | as specified | sdc check passes | signoff-2 |
| Static IR drop | at most 2% per rail | VDD 1.45%, VSS 1.18% | signoff-2 |
| DRC, LVS | no class beyond a stock block's | none | signoff-2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% | coverage passes; 90% and 80% | signoff-2 |

Every figure comes from commit 03d1c1c. Power is 52.7 mW on the workload.
Power, IR drop and timing through the SRAMs rest on typical-only macro views
and 3 mW a macro, so they are estimates. The SRAMs are drawn in the GDS as
black boxes from their LEF, because the kit ships no layout for them.

## Use

The test command is `make ci`. It runs the model's tests, the solver's unit
testbench, the four-state reset checks on RTL and netlist, the sign-off
subset for the RTL and testbench with coverage and mutants, the flow
through global placement with its floorplan check, equivalence of the
placed netlist to the RTL, the scan shift simulation, and the early
sign-off run on the placed layout. Each check also runs once on a seeded
fault that it must catch.

`make` runs synthesis and the layout to the final routed database, the
GDS and the hand-off views (`build/views/`: LEF, Liberty for SS, TT and FF,
netlist, SPEF, SDC for each mode and the pin order). `make signoff` runs the
whole sign-off and the project's own checks. Every result is rebuilt from
committed files into `build/`.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with the ASAP7 platform of the installed flow scripts.
Python 3 with NumPy and pytest runs the reference model.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, pipeline, update,
  memories, clocks and resets, floorplan, power and timing budget.
- `doc/solver.rst`: the solver's bit-exact arithmetic.
- `doc/interface.rst`: ports, registers, packets and where requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the runs and their records.
- `tools/README.rst`: the tools, their versions and which runs each step.
