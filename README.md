# Burgdorf-IUE

Burgdorf-IUE is the iterated visual-inertial update engine of the robot SoC. It runs the filter's camera
update as a Gauss-Newton loop over a window of 16 pose clones and up to 64 feature tracks of up to 16
observations each: it relinearizes every observation, eliminates each feature by Schur complement into
the 96-state reduced Hessian, adds the prior, factors by Cholesky, solves, and recovers the features.
All arithmetic is FP32 and bit-exact to the reference model in `model/`. The block is one flat ASAP7
hard macro at 1.0667 GHz with 19 SRAM macros, four FP32 FMA lanes, AXI4-Stream data ports and
AXI4-Lite control.

![Routed layout](runs/layout.png)

**The block is not signed off.** The sign-off command has not given SIGNOFF PASS. The open items, each
with its figure, are in `signoff/pending`, and the largest is throughput: the microprogram takes about
4.4 times the cycles that the specification allows.

## Targets and results

Layout figures come from the run `flow_final` (`runs/port_buffers_fanout.rst`), which is `make flow-ci`
in a clean clone of the commit that carries this table. Sign-off figures come from the run
`signoff_first` (`runs/signoff_first.rst`), on the layout of the commit before it, which had no port
buffers and no fanout limit. Bench and model figures come from the commit that carries this table.
The SRAM views are typical only, so every figure on an SRAM path is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.9375 ns at SS, 0.63 V, 100 C | +20.7 ps setup WNS (`flow_final`, router, extracted); +16.8 ps and slack passing in both modes at every corner in sign-off (`signoff_first`) | `runs/port_buffers_fanout.rst`, `runs/signoff_first.rst` |
| Hold at SS and FF | 0 ps or better | +6.3 ps at FF (`flow_final`); +8.1 ps in sign-off (`signoff_first`) | `runs/port_buffers_fanout.rst`, `runs/signoff_first.rst` |
| Full-window iteration | at most 1,440,000 / LANES cycles (360,000 at 4 lanes) | 1,582,724 cycles at 4 lanes (miss) | bench `workload`, `runs/model_cycles.rst` |
| Lane count | 4 to 10 | 4, nearest the planned 80,000 cells | `runs/first_synthesis.rst` |
| Cells | about 80,000 | 92,943 synthesized, 113,044 placed and routed | `runs/port_buffers_fanout.rst` |
| Utilization and aspect | 62% at the floorplan, 1.6:1 | 62.00%, 298.782 x 186.840 um (1.599:1) | floorplan check, `flow_final` |
| SLVT share | at most 32% | 10.7% | `make check-vt` |
| Register fanout | at most 24 | 24 | `make check-fanout`, `flow_final` |
| FMA stage balance | 70% to 100% of the setup budget | 73.7% to 92.2% in every stage of every lane | `make check-stage-balance`, `flow_final` |
| FMA latency | at most 8 cycles | 4 | `make check-stage-balance` |
| Pivot path | at most 24 cycles | 12 | `make check-pivot` |
| Bit-exact results | every output beat | 10 of 10 bench runs, and equal at 4 and 8 lanes | `signoff run --only bench` |
| Static IR drop | 3% per rail | not reported yet (the run was still going) | full sign-off run |

## What is closed and what is open

Closed at this commit:

- The specification (`doc/`), the design review table (`doc/design_review.rst`), the reference model
  and the test cases it writes (`tests/cases/`).
- The full RTL at four lanes, with all 19 SRAMs, scan ports, clock gates and both reset trees.
- The testbench passes all ten runs on the RTL, bit for bit against the model, and the lane-count
  run gives the same output at 4 and 8 lanes.
- The layout at full size through detailed routing and GDS, with 16 scan chains.

Open (each listed in `signoff/pending` with its figure):

- Throughput. The schedule of the microprogram takes 1,582,724 cycles per full-window iteration at
  4 lanes against 360,000. `runs/model_cycles.rst` gives the profile and what was tried.
- The bench runs take about 93 s together against 40 s, because of the schedule above.
- Sign-off items of run `signoff_first`: 60 ports without a buffer (the flow now buffers them, not
  yet re-run through sign-off), the clock of one Hessian bank's
  write-data register 72 ps from the port registers' mean (limit 47), and the checks that had not
  reported when the run was stopped (gate simulation, mutants, IR drop). A second run passed macros,
  routing and DRC on that layout.
  The unread AXI4-Lite address and protection bits are now listed with their reason.
- Own checks: `lite_clk` insertion 90.7 ps after `clk` at SS (limit 30 ps),
  and the equivalence check of the routed netlist, which gave no verdict in its budget.
- Global routing leaves 65 overflowed edges before detailed routing, which then routes clean.
- Mutants are not in CI yet, because every mutant repeats bench runs of 93 s.
- RTL freeze has not been declared.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model checks, the unit tests of the
arithmetic, the control and the engine, the testbench through the sign-off command, the flow at full size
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
