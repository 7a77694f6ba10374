# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and 99,216 placed cells, is configured over a daisy-chained
register ring and stamps its estimates with station time. The receiver chip
places two instances for eight channels (`doc/integration.rst`).

![Final layout, every cell in the colour of its unit](doc/figures/layout.png)

The picture is the final layout of run 17 (`make picture`). Each cell is
drawn in the colour of the unit that holds it; a combinational cell counts
with the unit of the registers it feeds. The SRAMs are outlined in white and
filled with a dark shade of their unit's colour.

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

Each row names the run that gave its figure (`runs/README.rst`). Run 17
is `make signoff` from a clean checkout at commit 8acfed9, on the RTL
frozen at 2372539. Figures that rest on the SRAMs' typical-only views are
estimates: timing through the SRAMs, the scheduled SRAM clock pins, power
and IR drop.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | 17, bench `workload` | met |
| Estimate latency | at most 400 cycles | 203 cycles | 17, bench `workload` | met |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +67.7 ps (func, SS); +1.21 ns in the scan mode | 17, sign-off | met |
| Hold, both modes, SS/TT/FF | slack at least 0 | +8.8 ps (FF, both modes) | 17, sign-off | met |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | 305.5 to 340.5 ps at SS, extracted | 17, `make check-clock` | met |
| Skew, unscheduled core_clk sinks | at most 80 ps | 35.0 ps at SS, 25.0 ps at FF | 17, `make check-clock` | met |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | worst 9.8 ps; largest offset 73.2 ps | 17, `make check-schedule` | met |
| Hold buffers | under 10% of cell area | 4.67% (9,650 buffers) | 17, `make check-cells` | met |
| SLVT share | at most 32% of cells | 7.92% | 17, `make check-cells` | met |
| Static IR drop | at most 2% a rail | 1.12% on VSS, 1.06% on VDD, at 153.0 mW (estimate) | 17, sign-off | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router markers; DRC 0 beyond the stock rules on 124 of 620 windows; LVS clean | 17, sign-off | met |
| Outline | 54% of the scan netlist, 1.6:1, die at most 59,629 um2 | 53.97%, core 303.264 x 189.540 um, die 307.584 x 193.860 um (59,628 um2) | 17, sign-off and `make check-floorplan` | met |
| Cells | 100,000 planned; sign-off allows 1.5 times that, buffers and ties aside | 83,041 synthesized; 99,216 placed, 82,890 without buffers and ties | 17, sign-off | met; the first estimate of 50,000 was low |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 with the long run (29 of 30 by the short runs alone), 19 of 20 | 17, sign-off | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | 17, sign-off | met |

## Status

All figures in this README come from commit 8acfed9: run 17, `make
signoff` from a clean checkout of that commit (`runs/r10_closure.rst`), on
the RTL frozen at commit 2372539, and the release run 18 on the same build
(`runs/r11_release.rst`). The commits after ce89058 change documents only.
The block is signed off: run 17 ended with `SIGNOFF PASS fsync: 28 passed`
in both modes at SS, TT and FF, with the outline's die-area goal in, and
every own check passed and rejected its bad input. `signoff/pending` is
empty. What is closed and what is open follows.

The RTL is frozen at commit 2372539, and with it the outline: core
303.264 x 189.540 um, die 307.584 x 193.860 um, 59,628 um2
(`doc/specification.rst`, Floorplan), which the locked limits hold as a goal.

### Closed

- The specification, the interface description, the design review and the
  integration notes (`doc/`).
- The full RTL with ROWS = 4, the reference model and the self-checking
  testbench: twelve short runs and the long run past the sample index wrap,
  with coverage and mutants in CI.
- Constraints for the functional mode and the scan mode, which times both
  the shift and the capture cycles at scan_clk with scan_en free.
- The flow from synthesis to GDS: scan, the scan enable tree built and
  repaired at placement, the clock tree with the skew schedule
  (`flow/skew_schedule.csv`), repair of slew and hold on the global routes,
  routing, fill, the eco stage on the extracted wires, the GDS merge and the
  hand-off views (`make handoff`).
- The whole sign-off run and the project's own checks, each seen to fail on
  a bad input.

### Open

None of these is a sign-off miss.

- The DRC deck ran on 124 of the die's 620 windows, as the sign-off
  command draws them; the other windows were not checked.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's macro power, so they are estimates.
- The equivalence proof covers the functional mode only; scan is covered by
  the shift simulation through every chain of the final netlist.
- The placed cells (99,216 with buffers) are close to the 100,000 that the
  locked limits plan; the sign-off command counts 82,890 without buffers and
  ties. About 2,300 of the hold buffers pad shift paths that a repair of
  misses alone left 1 to 5 ps short on the extracted wires, for a reason
  not found (`runs/r10_closure.rst`).
- One mutant in control logic survives; it is argued equivalent from the
  code, not proved (`tests/README.rst`).


## Release

Release 1.0 is the tag `v1.0`. Its layout is run 17, `make signoff` from a
clean checkout at commit 8acfed9, which ended with `SIGNOFF PASS fsync: 28
passed` and every own check passing. The release run on that build
(`signoff run signoff/fsync.toml --release`, run 18, at commit ce89058,
which adds only the recorded figures) ended with `SIGNOFF PASS fsync: 29
passed`, with nothing open (`runs/r11_release.rst`). The commits after
ce89058 change documents only.

## Building the views

| Command | What it builds or checks |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan check, the equivalence check of the placed netlist, the scan shift and reset checks, and the early sign-off |
| `make synth`, `make place`, `make cts`, `make route` | synthesis, and the flow through global placement, the clock tree and routing (`build/flow/`) |
| `make eco`, `make final` | the schedule trim and the hold and slew mends on the extracted wires, then the final database, netlist, SPEF and the constraints of both modes as the timer holds them |
| `make gds` | the merged GDS (`build/flow/final/fsync.gds`) |
| `make views` | the LEF abstract and one Liberty view for each of SS, TT and FF, each from a session of its own (`build/flow/views/`) |
| `make handoff` | all of the above and the skew schedule with each scheduled sink's planned and achieved arrival, collected in `build/handoff`; it stops on a missing view |
| `make signoff` | the layout from a clean checkout to GDS, the sign-off command on it, then every own check and its run on a bad input (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-clock`, `make check-schedule`, `make check-cells` | insertion and skew, the skew schedule, hold buffers by path class and the SLVT share, on the final DEF and SPEF |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-scan`, `make check-scan-final` | shift through all 16 scan chains of the placed or the final netlist in the simulator |
| `make check-reset-x` | the RTL from an all-X start through reset, with every output port known |
| `make long-run` | the bench's long run past the sample index wrap (about 35 s), and `make long-run-broken` on a copy without the wrap flag |
| `make unit-cells`, `make schedule-table`, `make picture` | cells by unit, the specification's schedule table and the layout picture |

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
