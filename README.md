# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and 91,064 placed cells, is configured over a daisy-chained
register ring and stamps its estimates with station time. The receiver chip
places two instances for eight channels (`doc/integration.rst`).

Release 1.2 is ECO 1, made on release 1.1's routed database: a flywheel
estimate carries the magnitude of the channel's last declared pair that gave
an estimate, where release 1.1 sends 0 (`doc/specification.rst`, ECO 1).
Its sources are patches and a database script in
`eco/1_flywheel_magnitude/`; release 1.1's RTL, scripts and database stay
as they are, and the patched layout has 91,360 cells.

![Final layout, every cell in the colour of its unit](doc/figures/layout.png)

The picture is the final layout of run 33 (`make picture`). Each cell is
drawn in the colour of the unit that holds it; a combinational cell counts
with the unit of the registers it feeds. The SRAMs are outlined in white and
filled with a dark shade of their unit's colour. Release 1.2's layout,
drawn by the same script from run 45's ECO database, differs from this
picture in 191 of its 263,568 pixels.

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

Each row names the run that gave its figure (`runs/README.rst`). Run 33
is `make signoff` from a clean checkout at commit e85b77e, on the RTL
frozen at 2372539. Figures that rest on the SRAMs' typical-only views are
estimates: timing through the SRAMs, the scheduled SRAM clock pins, power
and IR drop.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | 33, bench `workload` | met |
| Estimate latency | at most 400 cycles | 203 cycles | 33, bench `workload` | met |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +25.7 ps (func, SS); +1.09 ns in the scan mode | 33, sign-off | met |
| Hold, both modes, SS/TT/FF | slack at least 0 | +9.8 ps (FF, both modes) | 33, sign-off | met |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | 299.0 to 332.5 ps at SS, extracted | 33, `make check-clock` | met |
| Skew, unscheduled core_clk sinks | at most 80 ps | 33.5 ps at SS, 22.7 ps at FF | 33, `make check-clock` | met |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | worst 12.3 ps (a peak-list register at SS); largest offset 71.0 ps | 33, `make check-schedule` | met |
| Hold buffers | under 10% of cell area | 1.05% (1,992 buffers) | 33, `make check-cells` | met |
| SLVT share | at most 32% of cells | 5.90% | 33, `make check-cells` | met |
| Static IR drop | at most 2% a rail | 1.08% on VSS, 1.06% on VDD, at 150.3 mW (estimate) | 33, sign-off | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router markers; DRC 0 beyond the stock rules on 124 of 620 windows; LVS clean | 33, sign-off | met |
| Outline | 54% of the scan netlist, 1.6:1, die at most 59,629 um2 | 53.97%, core 303.264 x 189.540 um, die 307.584 x 193.860 um (59,628 um2) | 33, sign-off and `make check-floorplan` | met |
| Cells | 100,000 planned; sign-off allows 1.5 times that, buffers and ties aside | 83,041 synthesized; 91,064 placed, 82,890 without buffers and ties | 33, sign-off | met; the first estimate of 50,000 was low |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 with the long run (29 of 30 by the short runs alone), 19 of 20 | 33, sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | 33, sign-off | met |

Release 1.1 set four targets of its own against run 17, the layout of
release 1.0 (`runs/r12_release_1_1.rst`):

| Target of release 1.1 | Run 17 | Run 33 | State |
|---|---|---|---|
| Hold buffers at most 2.5% of the standard-cell area, with fewer placed cells than run 17 | 4.67% (9,650), 99,216 cells | 1.05% (1,992), 91,064 cells | met |
| Functional setup margin at the sample inputs at SS at least 250 ps | 142.3 ps | 276.2 ps (`make port-margins`) | met |
| Standard-cell power at TT on the workload at least 5% below run 17's | 52.76 mW | 50.05 mW, 5.15% below (`make power-groups`) | met |
| Every target of the specification, the die-area goal, the schedule, insertion and skew | met | met | met |

Release 1.2 is ECO 1 on release 1.1's database, with targets of its own
against release 1.1 (`runs/r14_eco1.rst`). Run 45 is `make signoff
SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of commit 5f25d19,
which signed off release 1.1 and then ECO 1 with every own check, and runs
46 and 47 are the release runs (`--release`) on its build. Runs 41 and 42
gave the same figures at commits f4b2bee and 4381fb4.

| Target of release 1.2 | Release 1.1 (run 33) | Release 1.2 (run 45) | State |
|---|---|---|---|
| SIGNOFF PASS for `fsync_eco1` and `fsync`, each also with `--release` | `fsync` passes | `fsync`: 28 passed, `fsync_eco1`: 31 passed (run 45, `runs/signoff.csv` held); with `--release`, `fsync_eco1` 32 passed (run 46) and `fsync` 29 passed (run 47), nothing open | met |
| No released cell moved, at most 2,000 nets rerouted | n/a | 0 moved, 572 rerouted (318 cells added, 22 swept, 5 resized) | met |
| The change confined to the magnitude bits and the new registers | n/a | `make check-confined`: PASS, only `est_data[0..17]` differ; the bad copy fails and is named | met |
| Worst setup at SS within 5 ps, both modes | +25.7 ps func, +1,097 ps shift | +25.7 ps func, +1,095 ps shift | met |
| Worst hold at FF within 5 ps, both modes | +9.8 ps, both modes | +9.8 ps, both modes | met |
| New registers scanned, longest core chain at most 1% longer | 1,434 flops | 72 flops on chains 2, 3, 4, 6, 7 and 9, 12 each; longest 1,445 (+0.77%); `make check-scan-final` PASS | met |
| Standard-cell power at TT on the workload at most 1% above release 1.1 | 50.05 mW | 50.19 mW, +0.28% (estimate) | met |
| Insertion, skew, schedule | 299.0 to 332.5 ps, 33.5/22.7 ps, worst sink 12.3 ps | 299.2 to 335.4 ps at SS, skew 36.3/24.8 ps, worst sink 12.5 ps | met |
| Hold buffers at most 2.5%, SLVT within its limit | 1.05%, 5.90% | 1.04% (1,992), 5.91% | met |
| Throughput, latency, coverage and mutants on the patched copy | 275.03 MS/s, 203 cycles, 100%/99.5%, 30 of 30 | 275.03 MS/s, 203 cycles, 100% of lines and 99.5% of branches; mutants 30 of 30 with the long run (run 45), 29 of 30 by the bench alone (run 46), 19 of 20 in control | met |

## Status

Release 1.1's figures in this README come from commit e85b77e: run 33,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of
that commit (`runs/r13_power_take_back.rst`), on the RTL frozen at commit
2372539. Release 1.1 is signed off and released (see Release): run 33 ended
with `SIGNOFF PASS fsync: 28 passed`, run 35 repeated it from a clean
checkout of b768fe6 with the same figures, and the release runs 34 and 36
passed with 29 checks. Its RTL, scripts, constraints and layout are not
changed by release 1.2, and `make signoff` rebuilds it first.

Release 1.2 is ECO 1 on that layout, and it is signed off and released
(see Release). Its figures in this README come from commit 5f25d19: run 45,
`make signoff SIGNOFF_FLAGS=--record THREADS=8` from a clean checkout of
that commit, rebuilt release 1.1 and ended with `SIGNOFF PASS fsync: 28
passed`, then built ECO 1 on that database and ended with `SIGNOFF PASS
fsync_eco1: 31 passed`, with every own check passing on both layouts, the
confinement check included, and `runs/signoff.csv` unchanged. On that
build the release runs ended with `SIGNOFF PASS fsync_eco1: 32 passed`
(run 46) and `SIGNOFF PASS fsync: 29 passed` (run 47), with nothing open
(`runs/r14_eco1.rst`). Release 1.2 is commit faaaf85, which adds the
recorded rows and documents only. Runs 41 and 42, at commits f4b2bee and
4381fb4, had given the same figures. Commit e8f8384, after the release,
adds a bench part and a fault for design review E14 and leaves the layout
as it is; run 48, `signoff run signoff/fsync_eco1.toml --release` at that
commit on run 45's build, ended with `SIGNOFF PASS fsync_eco1: 32
passed` and nothing open, and run 49 drew six more sets of DRC windows on
that layout at the same commit. The commits after e8f8384, up to the head
of this checkout, add records and documents only.

Against release 1.1, release 1.2 moves no released cell, routes 572 nets
again, keeps the worst setup and hold within 0.1 ps, grows six core scan
chains by twelve flops, and draws 0.28% more standard-cell power at TT
(estimate).

The RTL of release 1.1 is frozen at commit 2372539, and with it the outline: core
303.264 x 189.540 um, die 307.584 x 193.860 um, 59,628 um2
(`doc/specification.rst`, Floorplan), which the locked limits hold as a goal.

### Closed

Every target of release 1.1 in the tables above is met, and so are the four
targets of release 1.1 against release 1.0. Every target of release 1.2 is
met by runs 45 to 47. The work that is done:

- The specification, the interface description, the design review and the
  integration notes (`doc/`).
- The full RTL with ROWS = 4, the reference model and the self-checking
  testbench: twelve short runs and the long run past the sample index wrap,
  with coverage and mutants in CI.
- Constraints for the functional mode and the scan mode, which times both
  the shift and the capture cycles at scan_clk with scan_en free, and gives
  the functional inputs a hold budget of 20 ps in capture cycles.
- The flow from synthesis to GDS: estimates that foretell extraction,
  scan with the chains stitched again by clock arrival after the tree, the
  scan enable tree built and repaired at placement, the clock tree with the
  skew schedule (`flow/skew_schedule.csv`), hold padded only where it
  misses, routing, fill, the eco stage on the extracted wires with its
  schedule trim, slower cell flavours where setup has room (clock cells
  left out) and faster flavours for the sample inputs' surplus hold
  padding, the GDS merge and the hand-off views (`make handoff-1.1`).
- ECO 1 (`make eco1`): the change in the interface and the specification
  and its review, the patches of the RTL, model, bench and cases, four
  wrong versions as faults (one register for all channels, a write on every
  declared pair, pilot B's magnitude, and the magnitude sent only while it
  passes THR_LOCK) and a fifth for the check rule (design review E14), the
  latency bound of flywheel estimates that the bench
  times, and the database script that copies the new
  cones into release 1.1's final database, places the new cells in the fill,
  stitches the new flops into six core chains, proves the placed patch equal
  to the patched RTL, routes the touched nets and recovers setup by cell
  flavours alone; its own sign-off configuration with the frozen
  comparison, and the confinement check (`make check-confined`).
- The whole sign-off run and the project's own checks, each seen to fail on
  a bad input, and the reports of power by group, port margins, hold
  correlation and scan hops.

### Open

Nothing stands in `signoff/pending`. What is still open or unchecked:

- The bench compares the estimate word only while `est_valid` is high, so a
  change of `est_data` in other cycles is seen only by the confinement
  check (design review E9). Two flywheel estimates of the `drift` run,
  whose samples do not arrive every 16 cycles, are not timed against the
  latency bound (E15).
- The DRC deck ran on 124 of the die's 620 windows in each sign-off run,
  as the sign-off command draws them. On release 1.2's layout, six more
  draws (`--seed` 2 to 7, run 49) passed too; how many windows the draws
  share was not counted, so some windows may never have been checked.
  Release 1.1's layout got no extra draws.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's macro power, so they are estimates.
- The equivalence proof covers the functional mode only; scan is covered by
  the shift simulation through every chain of the final netlist.
- The sign-off timer reads hold at SRAM inputs up to about 3.4 ps worse
  than the flow's timer on the same layout; the eco stage keeps 5 ps at the
  sinks of a trimmed SRAM clock for it, but the cause was not found.
- One mutant in control logic survives; it is argued equivalent from the
  code, not proved (`tests/README.rst`).

## Release

A tag does not travel with every copy of the repository, so each release is
named here by its commit. To rebuild one, check out the commit and run
`make signoff` (run 33 took 74 minutes on 8 threads, and run 35 took 65 on
another host; run 45, which builds ECO 1 as well, took 64).

- 1.0 (tag `v1.0`): the layout of run 17, `make signoff` from a clean
  checkout at commit 8acfed9, which ended with `SIGNOFF PASS fsync: 28
  passed` and every own check passing. The release run on that build
  (`signoff run signoff/fsync.toml --release`, run 18, at commit ce89058,
  which adds only the recorded figures) ended with `SIGNOFF PASS fsync: 29
  passed`, with nothing open (`runs/r11_release.rst`). The last commit of
  release 1.0 is 88ea468; the commits after ce89058 up to it change
  documents only.
- 1.1 (tag `v1.1`): the layout of run 33, `make signoff` from a clean
  checkout at commit e85b77e, which ended with `SIGNOFF PASS fsync: 28
  passed` and every own check passing. The release run on that build
  (`signoff run signoff/fsync.toml --release`, run 34, at commit 40135b1,
  which adds only the recorded figures) ended with `SIGNOFF PASS fsync: 29
  passed`, with nothing open (`runs/r13_power_take_back.rst`). The commits
  after 40135b1 change documents only. Runs 35 and 36 repeated both steps
  from a clean checkout of b768fe6, with the same figures and `SIGNOFF
  PASS fsync: 29 passed` in the release run.
- 1.2 (tag `v1.2`): ECO 1 on the layout of release 1.1, built by `make
  eco1` on release 1.1's database. Run 45, `make signoff` from a clean
  checkout at commit 5f25d19, rebuilt release 1.1 and signed it off as
  `fsync` (28 passed), then built ECO 1 and ended with `SIGNOFF PASS
  fsync_eco1: 31 passed`, every own check passing on both layouts. The
  release runs on that build at 5f25d19, `signoff run
  signoff/fsync_eco1.toml --release` (run 46) and `signoff run
  signoff/fsync.toml --release` (run 47), ended with `SIGNOFF PASS
  fsync_eco1: 32 passed` and `SIGNOFF PASS fsync: 29 passed`, with
  nothing open (`runs/r14_eco1.rst`). The last commit of release 1.2 is
  faaaf85; the commits after 5f25d19 up to it change documents only.
  Commit e8f8384 and those after it come after the release (see Status). `make handoff` collects release 1.2's views in
  `build/handoff/1.2`, and `make handoff-1.1` still collects release
  1.1's in `build/handoff/1.1`; `make signoff` builds and signs off both.

## Building the views

| Command | What it builds or checks |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the same three first checks on the ECO's patched copy, the flow through global placement with its checks, the floorplan check, the equivalence check of the placed netlist, the scan shift and reset checks, and the early sign-off |
| `make synth`, `make place`, `make cts`, `make route` | synthesis, and the flow through global placement, the clock tree and routing (`build/flow/`) |
| `make eco`, `make final` | the schedule trim and the hold and slew mends on the extracted wires, then the final database, netlist, SPEF and the constraints of both modes as the timer holds them |
| `make gds` | the merged GDS (`build/flow/final/fsync.gds`) |
| `make views` | the LEF abstract and one Liberty view for each of SS, TT and FF, each from a session of its own (`build/flow/views/`) |
| `make handoff-1.1` | all of the above and the skew schedule with each scheduled sink's planned and achieved arrival, collected in `build/handoff/1.1`; it stops on a missing view |
| `make eco1`, `make handoff` | ECO 1 on release 1.1's final database (`build/eco1/`), and release 1.2's views collected in `build/handoff/1.2` |
| `make test-eco1` | the patches applied to a copy, and the sign-off command's lock, design and bench checks on it (part of `make test`) |
| `make check-confined`, `make eco1-timing` | the ECO's netlist against release 1.1's, register by register, and its bad input; both layouts in the flow's timer |
| `make signoff` | release 1.1's layout from a clean checkout to GDS, the sign-off command on it, then every own check and its run on a bad input, and the reports below; then ECO 1 and the same for `fsync_eco1`, with the confinement check (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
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
