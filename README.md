# Burgdorf-IUE

Burgdorf-IUE is the iterated visual-inertial update engine of the robot SoC. It runs the filter's camera
update as a Gauss-Newton loop over a window of 16 pose clones and up to 64 feature tracks of up to 16
observations each: it relinearizes every observation, eliminates each feature by Schur complement into
the 96-state reduced Hessian, adds the prior, factors by Cholesky, solves, and recovers the features.
All arithmetic is FP32 and bit-exact to the reference model in `model/`. The block is one flat ASAP7
hard macro at 1.0667 GHz with 19 SRAM macros, four FP32 FMA lanes, AXI4-Stream data ports and
AXI4-Lite control.

![Routed layout](runs/layout.png)

**The block is not signed off.** The last whole sign-off run, `signoff_third`, gave SIGNOFF OPEN:
27 checks pass, and the one that fails, the throughput goal, is listed in `signoff/pending`. The
microprogram takes about 2.5 times the cycles that the specification allows.

The block is flat, so the sign-off command's timing is the flat timing of the whole macro.

## RTL freeze

The RTL is frozen at commit `d3b45a4`: `LANES` = 4, 114,423 cells at synthesis, and an outline of
307.962 x 192.240 um (59,203 um2 of die). From this commit on, an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Layout and sign-off figures come from the run `signoff_third` (`runs/signoff_third.rst`) on the
layout of commit `0b55857`, whose RTL is the frozen RTL. Bench and model figures come from the same
commit. The SRAM views are typical only, so every figure on an SRAM path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.9375 ns at SS, 0.63 V, 100 C | +23.4 ps setup WNS in sign-off, slack passing in both modes at every corner | `signoff_third` |
| Hold at SS and FF | 0 ps or better | +7.9 ps in sign-off | `signoff_third` |
| Full-window iteration | at most 1,440,000 / LANES cycles (360,000 at 4 lanes) | 910,433 cycles at 4 lanes (miss) | bench `workload`, `runs/model_cycles.rst` |
| Lane count | 4 to 10 | 4 | `runs/first_synthesis.rst` |
| Cells | about 80,000 | 114,423 synthesized, 138,048 placed and routed (the larger microprogram ROM added about 21,500) | `signoff_third` |
| Utilization and aspect | 62% at the floorplan, 1.6:1 | 62.0%, 307.962 x 192.240 um (1.602:1) | floorplan check |
| SLVT share | at most 32% | 11.4% | `make check-vt` |
| Register fanout | at most 24 | 24 | `make check-fanout` |
| FMA stage balance | 70% to 100% of the setup budget | 81.6% to 98.3% in every stage of every lane | `make check-stage-balance` |
| FMA latency | at most 8 cycles | 4 | `make check-stage-balance` |
| Pivot path | at most 24 cycles | 12 from the SRAM read to the root at every lane | `make check-pivot` |
| Clock insertion, lite_clk against clk | within 30 ps | -2.3 ps at SS, -2.0 ps at FF | `make check-clocks` |
| Bit-exact results | every output beat | 10 of 10 bench runs on the RTL, and on both netlists from four starts each | `signoff_third` bench and gatesim |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 17 of 20 | `signoff_third` |
| Static IR drop | 3% per rail | 1.47% on VDD, 1.42% on VSS at SS, 146.9 mW on the workload | `signoff_third`, `runs/power_ir.rst` |

## What is closed and what is open

Closed at this commit:

- The specification (`doc/`), the design review table (`doc/design_review.rst`), the reference model
  and the test cases it writes (`tests/cases/`).
- The full RTL at four lanes, with all 19 SRAMs, scan ports, clock gates and both reset trees, and
  RTL freeze.
- The testbench passes all ten runs on the RTL and on both netlists, bit for bit against the model,
  and the lane-count run gives the same output at 4 and 8 lanes. Mutants run in CI.
- The layout at full size through detailed routing and GDS, with 16 scan chains and the hand-off
  views (`make views`).
- Sign-off run `signoff_third`: 27 checks pass, among them slack, clocks, electrical, IR drop, DRC,
  LVS, gate simulation, mutants and coverage (100% of lines, 99.9% of branches).

Open:

- Throughput (listed in `signoff/pending`). The microprogram takes 910,433 cycles per full-window
  iteration at 4 lanes against 360,000. `runs/model_cycles.rst` gives the profile and what was tried.
- The bench runs take about 55 s together against the 40 s that the sign-off command advises.
- The equivalence check of the routed netlist gave no verdict in its budget (listed in
  `signoff/pending`). The sign-off command's own equiv and rtl checks pass.
- Global routing leaves 143 overflowed edges, most on M6, before detailed routing, which then
  routes clean.
- Four mutants survive that no port shows within the specification: three change only when a
  lane's clock gate closes, and one drops a reset that the pipeline's reader covers with its own
  (`doc/design_review.rst`, R14).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model checks, the unit tests of the
arithmetic, the control and the engine, the testbench, coverage and the mutants check through the sign-off command, the flow at full size
through routing with the floorplan check, the early sign-off run and the equivalence check, and the
project's own target checks. It ends with a line `N passed, N failed`. A failing step whose key
`signoff/pending` lists is counted as a listed miss.

| Target | What it does |
|---|---|
| `make model`, `make cases`, `make check-cases` | Build the model, write the test cases, compare them with the committed ones |
| `make rom` | Regenerate the microprogram ROM and fail if the committed one is stale |
| `make unit`, `make io-tests`, `make engine-tests` | Unit tests of the arithmetic, the control and streams, and the engine |
| `make bench`, `make bench-lanes`, `make bench-fourstate` | The testbench in Verilator, at 4 and 8 lanes, and in the four-state simulator |
| `make synth` to `make finish` | Synthesis, floorplan, placement, clock tree, routing, GDS |
| `make eco`, `make views` | The ECO stage on the routed database, and the hand-off views |
| `make flow-ci` | The flow as CI runs it, with its checks |
| `make signoff` | The whole sign-off run |

The tools are the sign-off command `signoff`, Verilator, Yosys, OpenROAD, KLayout and the team's
synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` names them with their
versions and the step each one runs. The build folder is `build/`.
