# Sussexite-FSYNC

Sussexite-FSYNC (`fsync`) is the pilot acquisition and frame-sync block of a
space-time coded telemetry receiver, on ASAP7 at 1.1 GHz. It takes four
interleaved channels of 8-bit I/Q samples, correlates every sample position
of every channel against the two pilots of its frame over eight coarse
frequency bins, pairs the pilots' peaks into frame timing, coarse frequency
and differential delay, tracks each channel through search, check, lock and
flywheel, and passes the samples on unchanged exactly 4,096 cycles later. It
holds 17 SRAMs and about 99,000 placed cells after the clock tree, configured over a
daisy-chained register ring and stamped with station time.

![Placed design, cells coloured by unit](doc/figures/placed.png)

The picture shows the placed design at commit edb2a40 (`make place`, then
`make picture`): history banks (dark blue) on the north and south edges of
the west part, the correlator (red) in the middle band with its four
accumulator banks (purple), the template bank (dark red), the peak lists and
estimator (pink), the frequency searches (green) and the two columns of
delay banks (grey) at the east edge.

## Targets and results

Rows name the run that gave each figure (runs/README.rst). Runs 4 and 5 used
the flow at commit 5a80337 on the RTL of 6e81adc, and run 6 the flow at
edb2a40; the RTL has changed since 6e81adc only in register names of the
frequency search (2372539). Figures that rest on the SRAMs' typical-only
timing views are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sample throughput | at least 275 MS/s | 275.03 MS/s | bench `workload` at 2372539 | met |
| Estimate latency | at most 400 cycles | 203 cycles | bench `workload` at 2372539 | met |
| Setup, both modes, SS/TT/FF, 5% OCV | slack at least 0 | +27.6 ps (estimate) | 5, sign-off on extracted parasitics | met |
| Hold, functional mode, SS/TT/FF | slack at least 0 | met in sign-off (run 5); -0.6 ps at FF on the global routes of run 6 | 5, 6 | open: run 6 not yet signed off |
| Hold, shift mode | slack at least 0 | -178 ps at SS in sign-off; +12.7 ps at FF after the fix, on the tree | 5, then 4 | open: fixed in the flow, not yet signed off |
| Insertion delay, unscheduled core_clk sinks | at most 350 ps | 353.4 ps at the tree (run 6; 347.5 ps in run 4) | 6 | open by 3.4 ps |
| Skew, unscheduled core_clk sinks | at most 80 ps | 31.8 ps at the tree, 42.2 ps on global routes | 4 | met |
| Scheduled sinks against plan | within 15 ps, offsets at most 120 ps | worst 9.8 ps (tree), 14 ps (global routes); largest offset 70 ps | 4 | met |
| Hold buffers | under 10% of cell area | 5.0% | 4 | met |
| SLVT share | at most 32% of cells | 4.0% | 4 | met |
| Static IR drop | at most 2% a rail | not analysed | | open |
| Routing | no router marker, DRC and LVS clean | 0 router markers, sign-off placement and routing checks pass; no GDS yet | 6 | routing met; DRC and LVS open |
| Port buffers | a buffer at every switching port | 225 of 226 ports; core_clk left unbuffered | 6 | open |
| Utilisation at floorplan | 54%, 1.6:1 | 53.86%, core 295.92 x 184.95 um, die 300.24 x 189.27 um | 3 | met |
| Cells | about 50,000 planned, 100,000 ceiling | 83,058 synthesized, 98,901 after the tree | 3, 4 | within the ceiling, above the estimate (runs/r01_first_synthesis.rst) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off at 6e81adc | met |
| Coverage | 90% of lines and branches | passes | sign-off at 6e81adc | met |

The block is not signed off. It has been routed without router violations
(run 6), and sign-off of timing and layout has run on the first routed
layout (run 5) and of placement and routing on the second (run 6). What is closed and what is
open:

- Closed: the specification, the interface description and the design
  review (`doc/`); the full RTL with ROWS = 4; the reference model and the
  self-checking testbench (twelve runs), with coverage and mutants passing;
  constraints for the functional and shift modes; clock-domain crossings,
  structure, equivalence and the register check against the RTL, run on the
  placed netlist; the flow through global placement with scan chains, its
  floorplan check, the equivalence check of the placed netlist, the scan
  shift check and the reset check; the clock tree with the skew schedule
  (`flow/skew_schedule.csv`) and its own checks.
- Open: the last 3.4 ps of insertion delay and the core_clk port buffer
  that depends on it, hold at FF after routing and shift-mode hold in
  sign-off, the GDS merge and the hand-off views, DRC, LVS, power and IR
  drop, the whole sign-off run (`make signoff`), and RTL freeze.
  `signoff/pending` lists every open sign-off item with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, sign-off of lock, design, bench, coverage and mutants, the flow through global placement with its checks, the floorplan check, the equivalence check of the placed netlist, the scan shift and reset checks, and the early sign-off |
| `make synth`, `make place`, `make cts`, `make route` | synthesis, and the flow through global placement, the clock tree and routing (`build/flow/`) |
| `make check-clock`, `make check-schedule`, `make check-cells` | insertion and skew, the skew schedule, hold-buffer area and the SLVT share |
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
