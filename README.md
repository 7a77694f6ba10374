# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and about 87,000 placed cells, configured over a
daisy-chained register ring and stamped with station time.

![Placed design, cells coloured by unit](doc/figures/placed.png)

The picture shows the placed design of run 3 (commit a5b23ce): history banks
(dark blue) on the north and south edges of the west part, the correlator
(red) in the middle band, the four accumulator banks (purple), the template
bank (dark red) and the two columns of delay banks (grey) at the east edge.

## Targets and results

Figures come from commit a5b23ce unless the row says otherwise. Figures that
rest on the SRAMs' typical-only timing models are estimates.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | bench run `workload` | met |
| Estimate latency | at most 400 cycles | 203 cycles | bench run `workload` | met |
| Setup at SS, 0.909 ns, OCV | slack at least 0 | +23.5 ps after placement, ideal clocks (estimate) | run 3 | open: no clock tree or routing yet |
| Hold at SS and FF | slack at least 0 | not timed | | open |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | no clock tree yet | | open |
| Skew, unscheduled core_clk sinks | at most 80 ps | no clock tree yet | | open |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | no schedule built yet | | open |
| Hold buffers | under 10% of cell area | not built | | open |
| SLVT share | at most 32% of cells | 4.4% after synthesis | run 3 | met so far |
| Static IR drop | at most 2% a rail | not analysed | | open |
| Utilisation at floorplan | 54%, 1.6:1 | 53.86%, 295.92 x 184.95 um core | run 3 | met |
| Cells | about 50,000 planned, 100,000 ceiling | 83,058 synthesized, 87,252 placed | run 3 | within the ceiling, above the estimate (runs/r01_first_synthesis.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 | sign-off mutants at 1201031 | open, see below |

The block is not signed off. It has been taken through global placement;
clock tree, routing, sign-off in both modes and the skew schedule are the
next work. What is closed and what is open:

- Closed: the specification, the interface description and the design
  review (`doc/`); the full RTL with ROWS = 4; the reference model and the
  self-checking testbench, whose eleven runs pass in sign-off's bench check;
  constraints for the functional and shift modes; the flow through global
  placement with scan chains, its floorplan check and the equivalence check
  of the placed netlist; the early sign-off of constraints and taps.
- Open: clock tree with the skew schedule, routing, GDS and the hand-off
  views; sign-off of timing, layout, power, IR drop, DRC and LVS; coverage;
  the mutation bar (one mutant short over all modules at the last count);
  the project's own scripts for skew, schedule, hold-buffer area and IR.
  `signoff/pending` lists every open sign-off item with its reason.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench and mutants, the flow through global placement with its checks, the equivalence check of the placed netlist, the early sign-off, and the floorplan check |
| `make synth`, `make place` | synthesis, and the flow through global placement (`build/flow/`) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make check-scan` | shift through all 16 scan chains of the placed netlist in the simulator |
| `make check-reset-x` | the RTL from an all-X start through reset, with every output port known |
| `make picture` | the placement picture in `doc/figures/placed.png` |

The tools that the project needs: the sign-off command `signoff`, which is
the project's sign-off and judges everything it checks, OpenROAD, Verilator,
Python 3 with NumPy, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also gives their versions
and the step that each runs.

## Documents

- `doc/specification.rst`: the plan, with units, pipeline, memories, clocks,
  floorplan, clock tree, power and test.
- `doc/interface.rst`: ports, registers, the bit-exact algorithm and what
  each reset alone does.
- `doc/design_review.rst`: faults found in the plan, their fixes and covers.
- `tests/README.rst`: the testbench, its runs and the case generator.
- `runs/`: the table of runs and a record of each run that decided something.
