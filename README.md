# Burgdorf-IUE

Burgdorf-IUE is the iterated visual-inertial update engine of the robot SoC. It runs the filter's camera
update as a Gauss-Newton loop over a window of 16 pose clones and up to 64 feature tracks of up to 16
observations each: it relinearizes every observation, eliminates each feature by Schur complement into
the 96-state reduced Hessian, adds the prior, factors by Cholesky, solves, and recovers the features.
All arithmetic is FP32 and bit-exact to the reference model in `model/`. The block is one flat ASAP7
hard macro at 1.0667 GHz with 19 SRAM macros, four FP32 FMA lanes, AXI4-Stream data ports and
AXI4-Lite control.

![Routed layout](runs/layout.png)

The release 2.0 layout (engine 2, commit `3ce6632`, run `engine2_signoff`), drawn by `make layout-png`:
standard cells, the 19 SRAM macros, the VDD and VSS mesh, the monitor keep-out at the north-east corner
and the signal pins on the south and west edges.

**Release 2.0 is not signed off for throughput.** The whole sign-off run `engine2_signoff` gave SIGNOFF
OPEN: 27 checks pass, and the one that fails, the throughput goal, is listed in `signoff/pending`. Engine 2
takes 449,627 cycles per full-window iteration at 4 lanes, half of release 1.0's 910,433, against the
360,000 that the specification allows (`runs/model_cycles.rst`, `runs/engine2_signoff.rst`). Under the
release bars of `signoff run --release` an open item fails: its run on the release 2.0 layout gave
SIGNOFF FAIL, 28 checks passing and only the throughput goal failing, as release 1.0's did.

The block is flat, so the sign-off command's timing is the flat timing of the whole macro.

## Release 2.0

Release 2.0 is engine 2 (below) in the layout of commit `3ce6632`, built from a clean checkout by
`make signoff` (run `engine2_signoff`, `runs/engine2_signoff.rst`). The commits after it change tests, CI,
documents and records, and no input of the layout: the builds of CI's dry runs of commits `908e4f4`
and `d74f07a` gave the same final netlist and DEF, byte for byte. The release run (`signoff run --release`) on this build,
in a checkout moved on to commit `3f4a814`, gave SIGNOFF FAIL after 14,112 s: 28 checks pass, among them
the record check against `runs/signoff.csv`, and the throughput goal fails.
What is not signed off:

- Throughput: a full-window iteration takes 449,627 cycles at 4 lanes against 360,000.
- Every figure on an SRAM path is an estimate, because the kit's SRAM views are typical only.

## Release 1.0

Release 1.0 is the layout of commit `3c85680`, built from a clean checkout by `make signoff` (run
`signoff_final`). The RTL under `rtl/` is now engine 2, so you rebuild release 1.0 from commit
`3c85680`. Up to the switch to engine 2, the commits after it changed CI, the project's equivalence
steps (since removed) and the records, and no input of the layout: CI's clean-checkout build of commit
`82ccd16`, after which only records changed, gave the same netlist and DEF, byte for byte, and so did
the build of CI's dry run of commit `64b7a0f`.
What is not signed off:

- Throughput: a full-window iteration takes 910,433 cycles at 4 lanes against 360,000.
- Every figure on an SRAM path is an estimate, because the kit's SRAM views are typical only.

## Engine 2

Engine 2 is the redesign of the engine for the throughput goal, and it is the design under `rtl/`. It
keeps the working triangle in 4x4 blocks, runs the Schur update, the factor's trailing update and its
panel rows through a streamer in the sequencer, and runs the relinearization and recovery with a 32-entry
lane register file, a lane reciprocal that serves every lane from the unit at the centre, and a
predicate skewed by lane (`runs/model_cycles.rst`, sections Engine 2 to Engine 2 at the gate, and the
review in `doc/design_review.rst`, rows E1 onwards). The generator's default program, the ROM and the
test cases are engine 2's, and `IUE_ENGINE=1` still gives release 1.0's program on the model. A
full-window iteration takes 449,627 cycles at 4 lanes on the model and on the RTL, 50.6% fewer than
release 1.0 and under the 455,000 at which the RTL may change. It is release 2.0. The aim of 360,000 is
out of reach with this plan.

## RTL freeze

The RTL is frozen at commit `d3b45a4`: `LANES` = 4, 114,423 cells at synthesis, and an outline of
307.962 x 192.240 um (59,203 um2 of die). From this commit on, an RTL change needs a reason from a
report, a review or a failing test. Engine 2 replaced the engine under this rule, because it brings the
iteration under 455,000 cycles at 4 lanes. It gives 108,088 cells at synthesis.

## Targets and results

Layout and sign-off figures come from the run `engine2_signoff` (`runs/engine2_signoff.rst`) on the
layout of commit `3ce6632` (release 2.0), and the project's own figures from `make signoff` in the same
clean checkout. Bench and model figures come from the same commit. Release 1.0's figures are in
`runs/signoff_final.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.9375 ns at SS, 0.63 V, 100 C | +26.2 ps setup WNS in sign-off, slack passing in both modes at every corner | `engine2_signoff` |
| Hold at SS and FF | 0 ps or better | +7.7 ps in sign-off | `engine2_signoff` |
| Full-window iteration | at most 1,440,000 / LANES cycles (360,000 at 4 lanes) | 449,627 cycles at 4 lanes (miss; 910,433 in release 1.0) | bench `workload` of `engine2_signoff`, `runs/model_cycles.rst` |
| Lane count | 4 to 10 | 4 | `runs/first_synthesis.rst` |
| Cells | about 80,000 | 107,094 standard cells in the synthesized netlist (108,088 in the synthesis report), 133,290 placed and routed | `engine2_signoff` |
| Die area | at most 59,203 um2 (frozen outline) | 59,203 um2, 307.962 x 192.240 um (1.602:1) | `engine2_signoff` |
| Utilization | 62% at the floorplan | 62.69% at the floorplan | `make check-floorplan` in `engine2_signoff` |
| SLVT share | at most 32% | 10.3% | `make handoff-reports` in `engine2_signoff` |
| Register fanout | at most 24 | 23 | `make handoff-reports` in `engine2_signoff` |
| FMA stage balance | 70% to 100% of the setup budget | 85.5% to 97.7% in every stage of every lane | `make handoff-reports` in `engine2_signoff` |
| FMA latency | at most 8 cycles | 4 | `make handoff-reports` in `engine2_signoff` |
| Pivot path | at most 24 cycles | 12 from the SRAM read to the root at every lane | `make handoff-reports` in `engine2_signoff` |
| Clock insertion, lite_clk against clk | within 30 ps | 3.7 ps at SS, 2.2 ps at FF | `make handoff-reports` in `engine2_signoff` |
| Global routing before detailed routing | no overflow | 42 edges one track over the adjusted capacity, all with free tracks (miss); 0 router DRC violations | `engine2_signoff` flow, `runs/engine2_layout.rst` |
| Bit-exact results | every output beat | 10 of 10 bench runs on the RTL, and on both netlists | `engine2_signoff` bench and gatesim |
| Coverage | 90% of lines and branches | 99.36% of lines, 99.26% of branches | `engine2_signoff` |
| Mutants | 85% of all, 70% of control | 29 of 30 (96.7%) and 19 of 20 (95%); the design's own bench alone 96.7% and 90.0% | `engine2_signoff` |
| Static IR drop | 3% per rail | 1.67% on VDD, 1.43% on VSS, 148.3 mW on the workload | `engine2_signoff` |
| Equivalence of the final netlist | a verdict | `equiv`: equal to the synthesized netlist, 6 of 6 items; `rtl`: equal to the RTL, 7 of 7 items, with 396 of 55,727 compare points (FMA multipliers) resting on 20,000 random cycles | `engine2_signoff` |

## What is closed and what is open

Closed in release 2.0 (commit `3ce6632`):

- Engine 2 in the model, reviewed (`doc/design_review.rst`, rows E1 to E18), and in the RTL, run cycle by
  cycle beside the model (`make engine-tests`, `make stream-tests`), at 449,627 cycles per iteration.
- The testbench passes all ten runs on the RTL and on both netlists, bit for bit against the model.
- The layout in the frozen outline through detailed routing and GDS, with 16 scan chains and the
  hand-off views read back; `doc/integration.rst` and `runs/handoff_views.rst` give release 2.0's
  figures (port latency window, drop, clock arrivals, the models within 1.17 ps of flat timing at SS).
- Sign-off run `engine2_signoff`: 27 checks pass, among them lock, slack, clocks, electrical, IR drop,
  DRC, LVS, equiv, rtl, gate simulation, mutants and coverage, and every own check of `make signoff`.
- CI on a clean clone of commit `d74f07a` with an empty HOME passes in 31.7 minutes, with 17 steps
  passed, none failed and no listed miss.

Closed in release 1.0 (commit `3c85680`): the specification, the reference model, the RTL with all 19
SRAMs, scan and clock gates, the testbench, the layout and the sign-off run `signoff_final` with 27
checks passing (`runs/signoff_final.rst`).

Open:

- Throughput (listed in `signoff/pending`): 449,627 cycles per full-window iteration at 4 lanes against
  360,000 (910,433 in release 1.0). `runs/model_cycles.rst` gives the floor, the profile, the attempts
  and engine 2, whose relinearization and recovery bind.
- The release run (`signoff run --release`) of release 2.0 gives SIGNOFF FAIL, because under its bars
  the open throughput goal fails; its other 28 checks pass (`runs/engine2_signoff.rst`, Release verdict).
- Two mutants survive the testbench in the sign-off command's mutants check: the loop skip table's entry
  for the loop at ROM word 340, and the fetch hold in the sequencer's loop-end decision. `make
  engine-tests` now catches both (`spoilt-skip-340`, `spoilt-fetch-hold`), but the sign-off command's
  mutants check does not run the engine tests, so its figures still count them as survivors
  (`runs/engine2_signoff.rst`). Under the release bars, which count the design's own bench alone, a
  third survives (a lane's idle counter that never counts down); the gate probe bench catches it.
- The `rtl` check rests 396 compare points of the FMA multipliers on random cycles, not on a proof.
- The bench runs take 49 s together against the 40 s that the sign-off command advises.
- Global routing leaves 42 edges one track over the adjusted capacity, all with free tracks, which the
  detailed router clears.
- The crossbar's `return_stage_1` to `return_stage_3` are written from two `always_ff` blocks, a reset
  one for the valid bits and one without reset for the data. The four-state simulator warns, and the
  sign-off command's checks pass.
- A `MASK_LOAD` of the first iteration reads an unwritten register entry in the lanes above the last
  whole quad at 5, 6, 7, 9 and 10 lanes, as the model does. No enable uses those masks before the next
  load, so no output changes (`doc/design_review.rst`, rows E5 and E10).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model checks, the unit tests of the
arithmetic, the control and the engine, the engine's four-state run, the testbench's clock gate probe, coverage and the mutants check through the sign-off
command, the flow at full size through routing with the floorplan check and the early sign-off run, the
sign-off command's `equiv` check on the routed netlist, and the project's own target checks, in three
groups side by side. It ends with a line `N passed, N failed`. A failing step whose key
`signoff/pending` lists is counted as a listed miss.

The equivalence of the final netlist is judged only by the sign-off command. Its `equiv` check fits
CI's time (89 s in the dry run of commit `64b7a0f`), so CI runs it beside the layout checks with
`signoff run signoff/iue.toml --only equiv --out build/signoff/ci-equiv` and fails if it fails. You
therefore see that verdict before the whole run. The `rtl` check runs in the whole sign-off run
only.

| Target | What it does |
|---|---|
| `make model`, `make cases`, `make check-cases` | Build the model, write the test cases, compare them with the committed ones |
| `make rom` | Regenerate the microprogram ROM and its loop skip table and fail if a committed one is stale |
| `make model-stream` | Engine 2's streamer against a scalar evaluation at 4 to 10 lanes, then with one FMA dropped, which must fail |
| `make model-engine2` | The program, with `IUE_ENGINE=2` given: the ten cases against the reference at 4 to 10 lanes, its ROM words, and the cycle count |
| `make relin-schedule` | The offline schedule of engine 2's relinearization and recovery (about 3 minutes) |
| `make unit`, `make io-tests` | Unit tests of the arithmetic, and of the control and streams |
| `make engine-tests` | The engine's RTL beside the model, cycle by cycle, with random programs, the generated program on five scenes, resets inside streams and runs that must fail |
| `make stream-tests` | The RTL streamer against the model's expansion, micro-operation by micro-operation, at 4, 8 and 10 lanes, then with a spoilt table, which must fail |
| `make bench`, `make bench-lanes`, `make bench-fourstate` | The testbench in Verilator, at 4 and 8 lanes, and in the four-state simulator |
| `make engine-fourstate` | The engine in the four-state simulator from unknown state, with a core reset inside a stream, then with the streamer kept out of the reset, which must fail |
| `make gate-probe`, `make gate-probe-bad` | The testbench's clock gate probe over the workload, iterations and failures runs, whose program has lane reciprocals, then with the lane gates tied open, which must fail |
| `make synth` to `make finish` | Synthesis, floorplan, placement, clock tree, routing, GDS |
| `make eco`, `make views` | The ECO stage on the routed database, and the hand-off views |
| `make flow-ci` | The flow as CI runs it, with its checks |
| `make signoff` | The whole sign-off run, the project's own checks, the views read back and the hand-off reports |

The tools are the sign-off command `signoff`, Verilator, Yosys, OpenROAD, KLayout and the team's
synthesis, place-and-route and simulation tools. `tools/README.rst` names them with their
versions and the step each one runs. The build folder is `build/`.
