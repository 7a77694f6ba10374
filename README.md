# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and 95,721 placed cells, configured over a
daisy-chained register ring and stamped with station time.

![Placed design, cells coloured by unit](doc/figures/placed.png)

The picture shows the placed design of runs 9 and 10 (`make place`, then
`make picture`): history banks (dark blue) on the north and south edges of
the west part, the correlator (red) in the middle band with its four
accumulator banks (purple), the template bank (dark red), the peak lists and
estimator (pink), the frequency searches (green) and the two columns of
delay banks (grey) at the east edge.

## Targets and results

Rows name the run that gave each figure (`runs/README.rst`). Run 10 is the
flow at commit a941408 on the RTL frozen at 2372539, and `make signoff` ran
on it at that commit; run 9 is the same flow before the slew mend. Figures that rest on the SRAMs' typical-only
views are estimates: timing on paths through the SRAMs, the scheduled SRAM
clock pins, power and IR drop.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | bench `workload` at 2372539 | met |
| Estimate latency | at most 400 cycles | 203 cycles | bench `workload` at 2372539 | met |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +47.3 ps (func, SS); +2.39 ns in shift | 10, sign-off | met |
| Hold, both modes, SS/TT/FF | slack at least 0 | +2.8 ps (FF, both modes) | 10, sign-off | met |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | 294.2 to 332.5 ps at SS, extracted | 10, `make check-clock` | met |
| Skew, unscheduled core_clk sinks | at most 80 ps | 38.4 ps at SS, 29.4 ps at FF | 10, `make check-clock` | met |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | worst 8.6 ps; largest offset 70 ps | 10, `make check-schedule` | met |
| Hold buffers | under 10% of cell area | 3.15% | 10, `make check-cells` | met |
| SLVT share | at most 32% of cells | 7.52% | 10, `make check-cells` | met |
| Static IR drop | at most 2% a rail | 1.13% on VSS, 1.06% on VDD, at 152.2 mW (estimate) | 10, sign-off | met |
| DRC, LVS, routing | no marker beyond a stock block's | 0 router markers; DRC 0 beyond the stock rules on 124 of 620 windows; LVS clean | 10, sign-off | met |
| Port buffers | a buffer at every switching port | every port, core_clk included | 10, sign-off | met |
| Utilisation at the floorplan | 54% of the scan netlist, 1.6:1 | 53.97%, core 303.264 x 189.540 um, die 307.584 x 193.860 um (59,628 um2) | 10, `make check-floorplan` | met |
| Cells | about 50,000 planned, 100,000 ceiling | 83,041 synthesized, 95,721 routed | 10 | within the ceiling, above the estimate (runs/r01_first_synthesis.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 10, sign-off | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.2% of branches | 10, sign-off | met |

## Status

All figures in this README come from commit a941408 (runs 9 and 10 in
`runs/`), on the RTL frozen at commit 2372539. The block is signed off:
`make signoff` at a941408 (run 10) ended with `SIGNOFF PASS fsync: 28
passed`, in both modes at SS, TT and FF, and every own check passed and
rejected its bad input. `signoff/pending` is empty.

The RTL is frozen at commit 2372539, and with it the outline: core
303.264 x 189.540 um, die 307.584 x 193.860 um, 59,628 um2
(`doc/specification.rst`, Floorplan). Later RTL changes need a reason from a
report, a review or a failing test.

### Closed

- The specification, the interface description and the design review
  (`doc/`).
- The full RTL with ROWS = 4, the reference model and the self-checking
  testbench (twelve runs), with coverage and mutants in CI.
- Constraints for the functional and shift modes.
- The flow from synthesis to GDS: scan, the clock tree with the skew
  schedule (`flow/skew_schedule.csv`), routing, fill, the eco stage on the
  extracted wires (schedule trim, hold and slew mends), the GDS merge and the
  hand-off views (`make handoff`).
- The whole sign-off run and the project's own checks, each seen to fail on
  a bad input.

### Open

None of these is a sign-off miss.

- The scan enable tree's slew is mended by an eco swap of three inverters,
  not repaired at placement, where each mode's case analysis hides the tree
  (`runs/r09_signoff.rst`).
- The DRC deck ran on 124 of the die's 620 windows, as the sign-off command
  draws them; the other windows were not checked.
- Timing through the SRAMs, power and IR drop rest on typical-only SRAM
  views and the specification's macro power, so they are estimates.
- The equivalence proof covers the functional mode only; scan is covered by
  the shift simulation through every chain of the final netlist.
- The cell count (95,721 placed) is far above the plan's 50,000 estimate,
  inside the 100,000 ceiling.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan check, the equivalence check of the placed netlist, the scan shift and reset checks, and the early sign-off |
| `make synth`, `make place`, `make cts`, `make route` | synthesis, and the flow through global placement, the clock tree and routing (`build/flow/`) |
| `make eco`, `make final` | the schedule trim and hold mend on the extracted wires, then the final netlist, SPEF and constraints |
| `make gds`, `make views`, `make handoff` | the merged GDS, the LEF and one Liberty view a corner, and the hand-off folder `build/handoff` |
| `make signoff` | the layout from a clean checkout to GDS, the sign-off command on it, then every own check and its run on a bad input (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make check-clock`, `make check-schedule`, `make check-cells` | insertion and skew, the skew schedule, hold-buffer area and the SLVT share, on the final DEF and SPEF |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-scan`, `make check-scan-final` | shift through all 16 scan chains of the placed or the final netlist in the simulator |
| `make check-reset-x` | the RTL from an all-X start through reset, with every output port known |
| `make picture` | the placement picture in `doc/figures/placed.png` |

The tools that the project needs: the sign-off command `signoff`, which is
the project's sign-off and judges everything it checks, OpenROAD, Verilator,
KLayout, Python 3 with NumPy, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions
and the step that each runs.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, clocks,
  the frozen floorplan, clock tree, power, test and the hand-off with each
  scheduled sink's planned and achieved arrival.
- `doc/interface.rst`: ports, registers, the bit-exact algorithm and what
  each reset alone does.
- `doc/design_review.rst`: faults found in the plan, their fixes and covers.
- `tests/README.rst`: the testbench, its runs and the case generator.
- `runs/`: the table of runs and a record of each run that decided something.
