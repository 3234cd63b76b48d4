# Burgdorf-IUE

Burgdorf-IUE is the iterated visual-inertial update engine of the robot SoC. It runs the filter's camera
update as a Gauss-Newton loop over a window of 16 pose clones and up to 64 feature tracks of up to 16
observations each: it relinearizes every observation, eliminates each feature by Schur complement into
the 96-state reduced Hessian, adds the prior, factors by Cholesky, solves, and recovers the features.
All arithmetic is FP32 and bit-exact to the reference model in `model/`. The block is one flat ASAP7
hard macro at 1.0667 GHz with 19 SRAM macros, four FP32 FMA lanes, AXI4-Stream data ports and
AXI4-Lite control.

![Routed layout](runs/layout.png)

The release 2.3 layout (commit `df4a06b`), drawn by `make layout-png`: standard cells, the 19 SRAM
macros, the VDD and VSS mesh, the monitor keep-out at the north-east corner, the 39 spare-cell groups
(yellow) and the signal pins on the south and west edges.

**Release 2.3 is not signed off**, because the throughput goal is open. Its whole sign-off run
`release23_signoff` (a clean clone of commit `df4a06b`) gave SIGNOFF OPEN: 27 checks pass, among them
lock, bench (the locked testbench's 12 runs), coverage, mutants, slack (+21.9 ps setup, +8.1 ps hold), gatesim (24 of 24), rtl, drc and ir, and the
throughput goal is the one open item, as `signoff/pending` lists. A full-window iteration takes
449,153 cycles at 4 lanes against 360,000 (`runs/release23_signoff.rst`).

The block is flat, so the sign-off command's timing is the flat timing of the whole macro.

## Release 2.3

Release 2.3 is a new layout of `rtl/` (commit `df4a06b`, `runs/release23_layout.rst`). It holds:

- The iteration interrupt (`IRQ_ENABLE` and `IRQ_STATUS` bit 2, `doc/interface.rst`).
- A crossbar and front end that issue a write only with a valid request.
- A microprogram that keeps an inactive track's values out of every FMA, takes the prior error of a clone
  with the sign of the scalar part of the relative quaternion, and reports a NaN of the prior in phase 2
  without reading its ignored row 96. Phase 1 runs two clones a lane, and each track's activity word is
  written once a run, so a full-window iteration takes 449,153 cycles at 4 lanes, 245,976 at 8 and
  246,023 at 10 (`doc/algorithm.rst`). `make check-cycles` fails above 449,627, 246,459 and 246,490,
  the figures that release 2.1 stated.
- Hand-off views whose timing models time the inputs of a gate that are tied to one net one by one, as
  the SoC's timer does, and whose constraint files stand alone (`doc/integration.rst`, Hand-off views).
- The locked testbench with its 12 runs, the interrupt's `irq` and `irq_resets` among them, as the
  sign-off command's bench.

The tests of these parts are the engine test `after-stop-LANES`, the model cases `inactive_track`,
`negated_clone`, `prior_nan` and `prior_row96` (`make check-cases`, `make bench-cases`), the bench runs
`irq` and `irq_resets`, `make check-cycles` with `make check-cycles-bad`, and `make views-read`.

ECO 1's layout script, RTL and unit-test patches and mutant list stay in `eco/iteration_irq` and run at
commit `8d49d3a`. Neither the build nor CI reads them.

What is not signed off:

- Throughput: a full-window iteration takes 449,153 cycles at 4 lanes against 360,000.
- The release run (`signoff run --release`) has not been made.
- Every figure on an SRAM path is an estimate, because the kit's SRAM views are typical only.

## Release 2.2

Release 2.2 (commit `3964122`) was the first layout of `rtl/` with the interrupt and the repairs above,
at 451,067 cycles a full-window iteration at 4 lanes. Its whole run `release22_signoff` gave SIGNOFF FAIL
with 24 checks passing, and its SS timing model missed the views read-back by 11.79 ps
(`runs/release22_signoff.rst`, `runs/release22_views_timing.rst`). Release 2.3 replaces it.

## Release 2.1

Release 2.1 is release 2.0's RTL on a base layout with spare cells, with ECO 1 (the iteration interrupt)
made in metal on it at commit `9a8eac2` (`runs/spare_base.rst`, `runs/eco1_layout.rst`). Its whole
sign-off run `eco1_signoff`, on the first version of the ECO, gave SIGNOFF FAIL with 25 checks passing:
the `rtl` check's reader ran out of the machine's memory, and one pin of the ECO had 379.5 ps of slew
against 320. On the second version the timing group, `frozen`, `equiv`, `placement`, `grid`,
`routing`, `macros`, `lvs`, `drc` and `gatesim` passed (`runs/eco1_signoff.rst`). No whole run of the
second version was made, and release 2.2 replaces it.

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
full-window iteration took 449,627 cycles at 4 lanes in release 2.0, 50.6% fewer than release 1.0 and
under the 455,000 at which the RTL may change, and takes 449,153 in release 2.3. The aim
of 360,000 is out of reach with this plan.

## RTL freeze

The RTL is frozen at commit `d3b45a4`: `LANES` = 4, 114,423 cells at synthesis, and an outline of
307.962 x 192.240 um (59,203 um2 of die). From this commit on, an RTL change needs a reason from a
report, a review or a failing test. Engine 2 replaced the engine under this rule, because it brings the
iteration under 455,000 cycles at 4 lanes. It gives 108,088 cells at synthesis. The iteration interrupt
and the repairs of release 2.2 were made under the same rule, each with a failing test.

## Targets and results

Release 2.3's figures come from its whole sign-off run `release23_signoff` (clean clone of commit
`df4a06b`) and from the layout and views records (`runs/release23_signoff.rst`,
`runs/release23_layout.rst`). `release23_layout` and `release23_views` ran in the working checkout on a
netlist and DEF identical, byte for byte, to those of that clone. Release 2.2's are in `runs/release22_signoff.rst`, release 2.1's in
`runs/eco1_signoff.rst`, release 2.0's in `runs/engine2_signoff.rst` and release 1.0's in
`runs/signoff_final.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.9375 ns at SS, 0.63 V, 100 C | +21.9 ps setup WNS in sign-off, slack passing in both modes at every corner (release 2.2: +23.9 ps) | `release23_signoff` |
| Hold at SS and FF | 0 ps or better | +8.1 ps in sign-off at FF (release 2.2: +9.8 ps) | `release23_signoff` |
| Slew, capacitance, fanout | the kit's and the SDC's limits | 19 of 19 items pass | `release23_signoff` |
| Full-window iteration | at most 1,440,000 / LANES cycles (360,000 at 4 lanes, 180,000 at 8, 144,000 at 10) | 449,153 cycles at 4 lanes, 245,976 at 8 and 246,023 at 10 (miss; lanes past 8 give no speed), within the 449,627, 246,459 and 246,490 that release 2.1 stated | bench `workload` of `release23_signoff`, model for 8 and 10 lanes, `make check-cycles` |
| Lane count | 4 to 10 | 4 | `runs/first_synthesis.rst` |
| Cells | about 108,000 at 4 lanes (Specification, Size; the requirements' 80,000 is an estimate at 8 lanes for a smaller engine) | 107,806 standard cells at synthesis, 132,195 placed and routed with 862 spare cells | `release23_layout` |
| Spare cells | 0.5% to 1% of the placed cells | 862 cells in 39 groups, 0.65% of the placed cells | `release23_layout` |
| Die area | at most 59,203 um2 (frozen outline) | 59,203 um2, 307.962 x 192.240 um (1.602:1) | `make check-floorplan` in `release23_signoff` |
| Utilization | 62% at the floorplan | 62.8% at the floorplan | `release23_layout` |
| SLVT share | at most 32% | 10.8% | `make handoff-reports` in `release23_views` |
| Register fanout | at most 24 | 22 | `make handoff-reports` in `release23_views` |
| FMA stage balance | 70% to 100% of the setup budget | 82.5% to 98.1% in every stage of every lane | `make handoff-reports` in `release23_views` |
| FMA latency | at most 8 cycles | 4 | `make handoff-reports` in `release23_views` |
| Pivot path | at most 24 cycles | 12 from the SRAM read to the root at every lane | `make handoff-reports` in `release23_views` |
| Clock insertion, lite_clk against clk | within 30 ps | 1.1 ps at SS, 3.1 ps at FF | `make handoff-reports` in `release23_views` |
| Global routing before detailed routing | no overflow | 32 edges (7 on M2, 6 on M4, 19 on M6), none short of tracks (miss; 8 in release 2.2); 0 router violations | `release23_layout` |
| Timing models against flat timing | within 2.0 ps | 0.76 ps at SS, 0.33 ps at FF | `make views-read` in `release23_views` |
| Bit-exact results | every output beat | 12 of 12 bench runs of the locked testbench on the RTL and on both netlists (gatesim, 24 of 24 items), and the four new cases (`make bench-cases`) | `release23_signoff` |
| Coverage | 90% of lines and branches | 99.3% of lines and 99.2% of branches by the design's own bench alone, which binds at a release | `release23_signoff` |
| Mutants | 85% of all, 70% of control | 100.0% of all and 85.0% of control by the design's own bench alone, which binds at a release | `release23_signoff` |
| Static IR drop | 3% per rail | 1.37% on VDD, 1.33% on VSS, 149.26 mW on the workload | `release23_signoff` |
| Equivalence of the final netlist | a verdict | `equiv`: equal to the RTL's synthesis, 6 of 6 items; `rtl`: equal to the RTL, 7 of 7 items, with 252 of 55,856 compare points of the FMA multipliers on 20,000 random cycles | `release23_signoff` |

## What is closed and what is open

Closed in release 2.3 (commit `df4a06b`, not signed off):

- The iteration interrupt in `rtl/` and release 2.2's four repairs, each with its test (engine test
  `after-stop-LANES`, model cases, `make bench-cases`), at no cost in iteration cycles: 449,153 at 4
  lanes, 245,976 at 8 and 246,023 at 10, within the stated figures, and `make check-cycles` fails on
  release 2.2's ROM and bench log (`runs/release23_layout.rst`).
- The locked testbench as it stands, with its 12 runs, is the bench of the sign-off command and of CI.
- One whole sign-off run, `release23_signoff`, in which every check but throughput passes: 27 pass and
  the goal is open (`runs/release23_signoff.rst`).
- Hand-off views whose timing models match flat timing within 0.76 ps at SS and 0.33 ps at FF, with the
  views step timing the inputs of a gate that are tied to one net one by one (`make views-read`,
  `runs/release22_views_timing.rst` for the cause), and constraint files that stand alone.
- The skew that the block tolerates between its `clk` and `lite_clk` pins, measured on the parasitics of
  `release23_signoff`: 86.0, 52.9 and 33.1 ps with `lite_clk` late and 104.0, 65.1 and 39.6 ps with it
  early at SS, TT and FF (run `release23_skew`, `make cross-domain-slack` at commit `6b2c2d9`,
  `runs/release23_skew.rst`, the integration notes' Clocks section).
- CI checks route, floorplan, scan and the target checks on the layout that is released, and fails on a
  router violation or negative slack that `signoff/pending` does not list. A dry run of commit `d6d166b`
  with an empty HOME passed every step, in 27 min 25 s. The layout group's steps and the scan simulation
  passed when run again alone, after the memory killer had stopped them beside the sign-off run
  (`runs/release23_signoff.rst`).

Closed in release 2.2 (commit `3964122`): the first layout of the interrupt and the repairs, with 24
checks of `release22_signoff` passing (`runs/release22_signoff.rst`).

Closed in release 2.1 (commit `9a8eac2`): spare cells in the base, ECO 1 in metal on 36 spare cells with
its tests and mutants, and the checks of `runs/eco1_signoff.rst`.

Closed in release 2.0 (commit `3ce6632`): engine 2 in the model and the RTL, and sign-off run
`engine2_signoff` with 27 checks passing (`runs/engine2_signoff.rst`).

Closed in release 1.0 (commit `3c85680`): the specification, the reference model, the RTL with all 19
SRAMs, scan and clock gates, the testbench, the layout and the sign-off run `signoff_final` with 27
checks passing (`runs/signoff_final.rst`).

Open:

- Throughput (listed in `signoff/pending`): 449,153 cycles per full-window iteration at 4 lanes against
  360,000, 245,976 at 8 lanes against 180,000 and 246,023 at 10 against 144,000. `runs/model_cycles.rst`
  gives the floor, the profile, the attempts and engine 2, whose relinearization and recovery bind.
- The release run (`signoff run --release`) has not been made.
- One mutant survives the design's own bench: the fetch hold in the sequencer's loop-end decision
  (survivor 96), which `make engine-tests` catches (`spoilt-fetch-hold`). The sign-off command's mutants
  check does not run the engine tests.
- The `rtl` check rests compare points of the FMA multipliers on random cycles, not on a proof.
- The bench runs take 72 s together against the 40 s that the sign-off command advises, which makes its
  gate simulation and mutants checks slow.
- Global routing leaves 32 edges over the adjusted capacity, 19 of them on M6, none short of tracks,
  which the detailed router clears.
- With no latency at the SoC's port registers, the stream outputs and the interrupt have about 70 ps less
  setup slack in the views read-back than in release 2.2. The cause was not traced, and the latency window
  of the integration notes holds every budget (`runs/release23_layout.rst`).
- The crossbar's `return_stage_1` to `return_stage_3` are written from two `always_ff` blocks, a reset
  one for the valid bits and one without reset for the data. The four-state simulator warns, and the
  sign-off command's checks pass.
- A `MASK_LOAD` of the first iteration reads an unwritten register entry in the lanes above the last
  whole quad at 5, 6, 7, 9 and 10 lanes, as the model does. No enable uses those masks before the next
  load, so no output changes (`doc/design_review.rst`, rows E5 and E10).
- That `STATUS`'s result fields, `ITER_DONE` and `CYCLES_MAX` keep the last run's figures while the engine
  runs is checked by the control unit tests only (`run` and `failure`), whose engine is a model that
  clears its figures at the start as the sequencer does. The locked testbench compares `STATUS`'s result
  fields with the last run's once during a run, right after the window's last input beat, and reads the
  other two after runs only, so fault `run_figures_inverted` of `tests/io/faults.txt` passes it.
  `make io-faults` shows that the unit tests catch it.
- The engine test of a run after a failed check reaches the crossbar's repair only. No check of the
  program can leave a store to a front-end memory in the instruction register, so the front end's
  repair has no test that fails without it.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model checks, the unit tests of the
arithmetic, the control and the engine, the engine's four-state run, the testbench's clock gate probe,
the bench, coverage and the mutants check through the sign-off command, the cycle check on the model,
the ROM and the bench's workload run, the bench on the new model cases, the flow at full size through
routing with the route check (router
violations and slack that `signoff/pending` does not list fail it), the floorplan check and the early
sign-off run, the sign-off command's `equiv` check on the routed netlist, and the project's own target
checks on the layout that is released, in three groups side by side. It ends with a line `N passed, N failed`. A failing step whose key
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
| `make check-cycles`, `make check-cycles-bad` | The full-window iteration of the generated programs, the ROM and named bench logs against 449,627, 246,459 and 246,490 cycles at 4, 8 and 10 lanes, then release 2.2's ROM and bench log, which must fail |
| `make relin-schedule` | The offline schedule of engine 2's relinearization and recovery (about 3 minutes) |
| `make unit`, `make io-tests`, `make io-faults` | Unit tests of the arithmetic, and of the control and streams, then each one-line fault of `tests/io/faults.txt` in a copy of the control RTL, which the tests must catch |
| `make engine-tests` | The engine's RTL beside the model, cycle by cycle, with random programs, the generated program on five scenes, resets inside streams and runs that must fail |
| `make stream-tests` | The RTL streamer against the model's expansion, micro-operation by micro-operation, at 4, 8 and 10 lanes, then with a spoilt table, which must fail |
| `make bench`, `make bench-lanes`, `make bench-fourstate` | The locked testbench in Verilator, at 4 and 8 lanes, and in the four-state simulator |
| `make bench-cases` | The locked testbench on the model cases `inactive_track`, `negated_clone`, `prior_row96` and `prior_nan` |
| `make engine-fourstate` | The engine in the four-state simulator from unknown state, with a core reset inside a stream, then with the streamer kept out of the reset, which must fail |
| `make gate-probe`, `make gate-probe-bad` | The testbench's clock gate probe over the workload, iterations and failures runs, whose program has lane reciprocals, then with the lane gates tied open, which must fail |
| `make synth` to `make finish` | Synthesis, floorplan, placement, clock tree, routing, GDS |
| `make eco`, `make views`, `make views-read` | The flow's ECO round on the routed database, the hand-off views, and the views read back at a small top |
| `make handoff-reports`, `make cross-domain-slack` | The hand-off figures of the finished block, and the worst slack between `clk` and `lite_clk` at each corner |
| `make layout-png` | The layout picture |
| `make flow-ci` | The flow as CI runs it, with its checks |
| `make signoff` | The layout from a clean build, the whole sign-off run, the project's own checks, the views read back and the hand-off reports |

ECO 1's targets (`eco/eco.mk`) run at commit `8d49d3a`, where the Makefile includes them.

The tools are the sign-off command `signoff`, Verilator, Yosys, OpenROAD, KLayout and the team's
synthesis, place-and-route and simulation tools. `tools/README.rst` names them with their
versions and the step each one runs. The build folder is `build/`.
