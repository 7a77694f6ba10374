# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and 99,486 placed cells, is configured over a daisy-chained
register ring and stamps its estimates with station time. The receiver chip
places two instances for eight channels (`doc/integration.rst`).

Release 1.4 is ECO 3: a template write staged behind a configuration
transfer survives a ring reset during a core reset, STAMP words 1 to 3
return the copy that word 0 took across a core reset, the RTL's assertions
are off from test mode until each domain's next reset, and the sample
inputs' registers stand beside their pins (`doc/specification.rst`, ECO 3).
Its RTL is release 1.1's with the patches of ECO 1 (the flywheel
magnitude), ECO 2 (stamps and transfers across resets) and ECO 3, which
`make eco3-copy` applies to a copy in `build/eco3/`, because the bench and
the released cases are locked. The release flow lays that copy out anew
with the outline of the RTL freeze and the pins of release 1.1.

![Final layout, every cell in the colour of its unit](doc/figures/layout.png)

The picture is release 1.4's final layout from run 61 (`make r14-picture`).
Each cell is drawn in the colour of the unit that holds it; a combinational
cell counts with the unit of the registers it feeds. The SRAMs are outlined
in white and filled with a dark shade of their unit's colour.

| Colour | Unit |
|---|---|
| yellow | ingress |
| blue | history (the SRAMs dark blue) |
| olive | slot control |
| orange | window select |
| red | correlator |
| violet | segment accumulator (the SRAMs dark violet) |
| green | frequency search |
| pink | peak ordering |
| magenta | estimator |
| cyan | stamp store |
| light grey | delay line (the SRAMs dark grey) |
| brown | ring node |
| tan | ring registers |
| teal | core configuration |
| lime | station time |
| rose | template memory (the SRAM dark red) |
| cream | clock muxes and reset synchronisers |
| light blue | clock tree |
| grey | hold buffers |
| white | port buffers, and the SRAMs' outlines |

## Targets and results

Each row names the run that gave its figure (`runs/README.rst`). Run 61 is
`make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout at
commit 82e2085, which built release 1.4's layout. Run 62 is the same command
in that checkout at commit 8b42f1f, which adds the bench patch for the
power-up estimate that run 61's gate-level runs failed on, and which ended
with `SIGNOFF PASS fsync_eco3: 29 passed`, with every own check passing.
Figures that rest on the SRAMs' typical-only views are
estimates: timing through the SRAMs, the scheduled SRAM clock pins, power
and IR drop.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | 62, bench `workload` | met |
| Estimate latency | at most 400 cycles | 203 cycles | 62, bench `workload` | met |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +31.9 ps (func, SS); +1.25 ns in the scan mode | 62, sign-off | met |
| Hold, both modes, SS/TT/FF | slack at least 0 | +13.5 ps (func, FF); +11.4 ps (scan mode, FF) | 62, sign-off | met |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | 304.4 to 341.2 ps at SS, extracted | 62, `make check-clock` | met |
| Skew, unscheduled core_clk sinks | at most 80 ps | 36.7 ps at SS, 26.7 ps at FF | 62, `make check-clock` | met |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | worst 10.4 ps (a history bank at FF); largest offset 70 ps | 62, `make check-schedule` | met |
| Hold buffers | under 10% of cell area | 1.15% (2,361 buffers) | 62, `make check-cells` | met |
| SLVT share | at most 32% of cells | 4.76% | 62, `make check-cells` | met |
| Static IR drop | at most 2% a rail | 1.07% on VSS, 1.06% on VDD, at 151.4 mW (estimate) | 62, sign-off | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router markers; DRC 0 beyond the stock rules on 124 of 620 windows; LVS clean | 62, sign-off | met |
| Outline | 1.6:1, die at most 59,629 um2, fixed at RTL freeze | core 303.264 x 189.540 um, die 307.584 x 193.860 um (59,628 um2); 55.85% of the scan netlist | 62, sign-off and `make check-floorplan` | met |
| Cells | 100,000 planned; sign-off allows 1.5 times that, buffers and ties aside | 89,410 synthesized; 99,486 placed | 62, sign-off | met; the first estimate of 50,000 was low |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 with the extra benches, 29 of 30 by the design's own runs alone, 19 of 20 | 62, sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | 62, sign-off | met |

Release 1.4's own targets, against release 1.3 (run 53):

| Target of release 1.4 | Release 1.3 | Release 1.4 | State |
|---|---|---|---|
| Each RTL item has a test that fails on release 1.3 and passes on release 1.4 (`staged_template`, `copy_reset` and the changed `reset_status`; `make check-test-mode`) | all fail (run 55, `make eco3-cases-1.3`, `make check-test-mode-1.3`) | all pass (`make eco3-cases`, `make check-test-mode`, and as the extra bench of run 62) | met |
| Sample inputs' functional setup margin at SS | 221.5 ps | 287.0 ps (`make r14-port-margins`, run 62) | met (at least 250 ps) |
| Throughput and latency at release 1.3's figures | 275.03 MS/s, 203 cycles | 275.03 MS/s, 203 cycles | met |
| Nine wrong versions of the mends of ECO 2 and ECO 3 are caught | faults 5 of 5 | faults 9 of 9 (runs 61 and 62) | met |
| SIGNOFF PASS from a clean checkout and with `--release`, nothing open | `fsync_eco2`: 29 and 30 passed | `fsync_eco3`: 29 passed (run 62); 30 passed with `--release` (run 63) | met |
| Outline and pins of release 1.1 | 226 pins, die 59,628 um2 | the same; `make check-pins` PASS | met |
| Every figure within the specification's limits | met | met (table above) | met |

What moved against release 1.3: setup +31.9 ps against +30.3 ps; hold at
FF +13.5 ps (func) and +11.4 ps (scan) against +11.5 ps and +4.3 ps;
standard-cell power at TT on the workload 51.02 mW against 51.17 mW
(estimate, `make r14-power-groups`); static IR drop 1.07% against 1.57%;
99,486 placed cells against 99,612; the worst scheduled sink 10.4 ps
against 8.4 ps. The estimate outputs' setup margin at SS fell from 217.5 ps
to 165.3 ps, within their 410 ps budget (`doc/integration.rst`).

Releases 1.1 to 1.3 met the targets of their own (`runs/r12_release_1_1.rst`,
`runs/r14_eco1.rst`, `runs/r15_release_1_3.rst`); their figures are in
those records.

## Status

Release 1.4's figures in this README come from runs 61 and 62 (one
layout) at commits 82e2085 and 8b42f1f (`runs/r16_release_1_4.rst`). Run
61, `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout
of 82e2085 (94 minutes), built the layout, and every own check passed,
but the sign-off's gate-level runs failed on an estimate before the
power-up reset acted, which the locked bench judges. Run 62, the same
command in that checkout at 8b42f1f, which adds a bench patch that judges
estimates only once that reset has acted, kept the layout (only the copy's
bench changed) and ended with `SIGNOFF PASS fsync_eco3: 29 passed`, every
own check passing (the twelve release checks with their bad inputs, the
six runs on release 1.4 and the three on release 1.3, the test mode check
on both, and the pin check with its bad input), and wrote the `fsync_eco3`
rows of `runs/signoff.csv`. Run 63, `signoff run signoff/fsync_eco3.toml
--release` at 4c61f4a on that build (50 minutes), ended with `SIGNOFF PASS
fsync_eco3: 30 passed` and nothing open. The commits after 8b42f1f add
records and documents only.

Release 1.3 (commit b7377aa), release 1.2 (commit faaaf85) and release 1.1
(commit e85b77e, runs 33 to 36) are signed off and released; see Release.
`make signoff-1.1` still builds and signs off release 1.1 from `rtl/`.
ECO 2's make include and sign-off configuration
(`eco/2_resets_and_stamps/eco2.mk`, `signoff/fsync_eco2.toml`) build
release 1.3 at commit b7377aa, and ECO 1's database scripts
(`eco/1_flywheel_magnitude/`) release 1.2 at commit faaaf85; release 1.4
uses only their patches.

### Closed

- Every target of the specification and the die-area goal, on release 1.4's
  layout (run 62), and the targets of release 1.4 above.
- The three faults of release 1.3 that release 1.4 mends: a template write
  staged behind a configuration transfer is no longer lost to a ring
  reset, a core reset no longer tears a STAMP read, and no assertion fires
  in test mode or before the reset after it.
- The specification, the interface description, the design review (with
  the reviews of ECO 2 and ECO 3, rows F1 to F6 and G1 to G5) and the
  integration notes (`doc/`).
- The full RTL with ROWS = 4 as patches of the frozen RTL, the reference
  model and the self-checking testbench: twelve short runs, the long run
  past the sample index wrap, and the six runs of ECO 2 and ECO 3, with
  coverage and mutants in CI, and the test mode check.
- Constraints for the functional mode and the scan mode.
- The flow from synthesis to GDS and the hand-off views (`make handoff`),
  with the frozen outline and pins that `FLOW_CORE_UM` and `FLOW_PIN_TABLE`
  give it, the sample inputs' registers that `FLOW_PORT_REGISTERS` places
  and the trim of bare late leaves that `FLOW_LEAF_TRIM` turns on.
- The whole sign-off run and the project's own checks, each seen to fail on
  a bad input, and the reports of power by group, port margins, hold
  correlation and scan hops.

### Open

Nothing stands in `signoff/pending`. What is still open or unchecked:

- The six runs of ECO 2 and ECO 3 are not runs of `design.json`: the
  sign-off bench takes twelve runs and the locked cases fill them. They run
  as an extra bench, which the gate-level simulation does not run and which
  a release run does not count for coverage and mutants; `make eco3-cases`
  runs them in CI and in `make signoff`.
- A ring reset that takes effect in the last three core cycles of a core
  reset lets the core take the dropped configuration first, so a template
  write staged behind it meets that configuration's `run` and is refused
  with TMPL_REFUSED set if it is 1 (design review G3). The interface states
  the boundary; no case drives it.
- From random register contents, power-up can send one template write of
  undefined contents, and the assertions can fire on that state before the
  first reset in a two-state simulation that starts from random values.
  The review's power-up runs on release 1.4's RTL are not part of the
  project's tests (design review G1).
- Release 1.4's bench patch judges no estimate before the power-up reset
  acts at edge 5; the locked bench does, which is why it stays patched in
  the copy.
- The bench compares the estimate word only while `est_valid` is high
  (design review E9). Two flywheel estimates of the `drift` run, whose
  samples do not arrive every 16 cycles, are not timed against the latency
  bound (E15).
- The DRC deck ran on 124 of the die's 620 windows in each sign-off run, as
  the sign-off command draws them; release 1.4's layout got no extra draws.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's macro power, so they are estimates.
- The equivalence proof covers the functional mode only; scan is covered by
  the shift simulation through every chain of the final netlist.
- The sign-off timer reads hold at SRAM inputs up to about 3.4 ps worse
  than the flow's timer on the same layout (seen on release 1.1); the cause
  was not found.
- One mutant in control logic survives (a loop bound in the peak lists'
  entry index logic); it is argued equivalent from the code, not proved
  (`tests/README.rst`).

## Release

A tag does not travel with every copy of the repository, so each release is
named here by its commit. To rebuild one, check out the commit and run
`make signoff` (run 61 took 94 minutes on 8 threads).

- 1.0 (tag `v1.0`): the layout of run 17 at commit 8acfed9; release run 18
  at ce89058 ended with `SIGNOFF PASS fsync: 29 passed`
  (`runs/r11_release.rst`). Last commit 88ea468.
- 1.1 (tag `v1.1`): the layout of run 33 at commit e85b77e; release run 34
  at 40135b1 ended with `SIGNOFF PASS fsync: 29 passed`
  (`runs/r13_power_take_back.rst`), and runs 35 and 36 repeated both from
  b768fe6.
- 1.2 (tag `v1.2`): ECO 1 on release 1.1's database, run 45 at commit
  5f25d19 (`fsync` 28 and `fsync_eco1` 31 passed); release runs 46 and 47
  ended with `SIGNOFF PASS fsync_eco1: 32 passed` and `SIGNOFF PASS fsync:
  29 passed` (`runs/r14_eco1.rst`). Last commit faaaf85; `make eco1` and
  `make handoff` there build it.
- 1.3 (tag `v1.3`): ECO 2, laid out anew. Run 53, `make signoff` from a
  clean checkout at commit 0310378, ended with `SIGNOFF PASS fsync_eco2: 29
  passed`; the release run 54 at b64ab59 ended with `SIGNOFF PASS
  fsync_eco2: 30 passed`, with nothing open (`runs/r15_release_1_3.rst`).
  Last commit b7377aa; `make signoff` and `make handoff` there build it.
- 1.4: ECO 3, laid out anew. Run 61, `make signoff` from a clean checkout
  at commit 82e2085, built the layout, and run 62 at 8b42f1f on it ended
  with `SIGNOFF PASS fsync_eco3: 29 passed` and every own check passing;
  the release run on that build (run 63, at 4c61f4a, which adds only
  records) ended with `SIGNOFF PASS fsync_eco3: 30 passed`, with nothing
  open (`runs/r16_release_1_4.rst`). `make handoff` collects its views in
  `build/handoff/1.4`.

## Building the views

| Command | What it builds or checks |
|---|---|
| `make test` | the test command: model self-test; sign-off of lock, design, bench, coverage and mutants on release 1.4's copy; the six runs of ECO 2 and ECO 3; the test mode check; the copy's flow through global placement with its checks, the floorplan check and its bad input, the equivalence check of the placed netlist, the scan shift and reset checks, and the early sign-off |
| `make eco3-copy`, `make eco3` | the patched copy in `build/eco3/`, and its layout to the final database, GDS and views (`build/eco3/flow/`) |
| `make handoff` | release 1.4's views and the skew schedule with each scheduled sink's planned and achieved arrival, collected in `build/handoff/1.4`; it stops on a missing view |
| `make signoff` | release 1.4 from a clean checkout to GDS, the sign-off command on it, every own check and its run on a bad input, the six runs of ECO 2 and ECO 3 on release 1.4 and the three of ECO 3 on release 1.3, the test mode check on both, the pin check, and the reports below (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco3-cases`, `make eco3-cases-1.3` | the six runs of ECO 2 and ECO 3 with assertions on, on release 1.4's RTL (each must pass), and the three that ECO 3 wrote or changed on release 1.3's (each must fail) |
| `make check-test-mode`, `make check-test-mode-1.3` | the test mode testbench with assertions on, on release 1.4's RTL (must pass) and on release 1.3's (must fail) |
| `make check-pins`, `make check-pins-broken` | the final layout's pins against release 1.1's table, and the same check on a table with one pin moved |
| `make r14-TARGET` | any target of the release flow below on release 1.4's build, for example `make r14-picture` |
| `make synth` ... `make final`, `make gds`, `make views`, `make handoff-1.1`, `make signoff-1.1` | the same flow on release 1.1's sources in `build/flow/`, and its sign-off |
| `make check-clock`, `make check-schedule`, `make check-cells` | insertion and skew, the skew schedule, hold buffers by path class and the SLVT share, on the final DEF and SPEF |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-scan`, `make check-scan-final` | shift through all 16 scan chains of the placed or the final netlist in the simulator |
| `make check-reset-x` | the RTL from an all-X start through reset, with every output port known |
| `make long-run` | the bench's long run past the sample index wrap (about 35 s), and `make long-run-broken` on a copy without the wrap flag |
| `make unit-cells`, `make schedule-table`, `make picture` | cells by unit, the specification's schedule table and the layout picture |
| `make power-groups`, `make port-margins` | standard-cell power at TT by group, and the worst setup and hold of each port group, from the sign-off run |
| `make hold-correlation`, `make shift-hops` | hold on the estimated against the extracted wires by path class, and the hold need of each scan hop split into clock part, check and own path |

The tools that the project needs: the sign-off command `signoff`, which is
the project's sign-off and judges everything it checks, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the synthesis, place-and-route, simulation
and equivalence tools named in `tools/README.rst`, which also gives their
versions and the step that each runs.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, size, memories,
  clocks, the frozen floorplan, clock tree, power, test and the hand-off
  with each scheduled sink's planned and achieved arrival.
- `doc/interface.rst`: ports, registers, the bit-exact algorithm and what
  each reset alone does.
- `doc/integration.rst`: what the chip needs to place two instances.
- `doc/design_review.rst`: faults found in the plan, their fixes and covers.
- `tests/README.rst`: the testbench, its runs and the case generator.
- `runs/`: the table of runs and a record of each run that decided something.
