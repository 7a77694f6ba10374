Release 1.1: hold buffers, sample-input margin and power
========================================================

Runs 19 to 24 took the frozen RTL, outline and skew schedule of release 1.0
(run 17) through four changes to the flow, each judged on a layout built
from run 17's netlist before a whole run. Run 25 is ``make signoff`` from a
clean checkout at commit 207b060, and run 26 the release run on its build.
Runs 19 to 24 were flow runs in build folders of their own, with the
sign-off command's ``--only slack,power`` where this record quotes
sign-off.

Estimated against extracted hold
--------------------------------

Run 17 had 9,650 hold buffers, and about 2,300 of the shift ones were kept
as margin for a gap of 7 to 10 ps between the hold of the shift path into
``u_history.g_tile[3].u_tile.image[75]`` on the global routes and on the
extracted wires. That flop heads chain 15, so its scan input comes from the
port ``scan_in[15]``, and its hold counts from the port budget's reference
register, not from a flop of the chain.

The router printed the cause at each estimate::

  [INFO EST-0322] Estimates go by set_wire_rc and set_layer_rc alone.
  After set_extraction_rules_file they foretell extraction.

Every stage now names the kit's extraction rules through the tool layer's
``flow::estimate_rules``, and the clock wires take the M5 RC in every stage.
``make hold-correlation`` times each endpoint within 20 ps of hold at FF on
the routed layout twice, on the global routes and on the eco stage's
extracted wires. On run 17's own routed layout, in the functional mode:

==============================  ====================  ====================
Estimated minus extracted hold  layer RC alone        extraction rules
==============================  ====================  ====================
scan shift ends                 9,423                 9,374
mean, standard deviation        -0.17, 0.83 ps        -0.21, 0.56 ps
more than 2 ps high             95                    27
more than 4 ps high             20                    0
functional ends                 342                   333
mean, standard deviation        -0.99, 2.72 ps        -0.68, 1.79 ps
more than 4 ps high             7                     2
==============================  ====================  ====================

On the layout of run 25, whose flow names the rules, ``make
hold-correlation`` gave, in the functional mode:

==============================  ====================  ====================
Estimated minus extracted hold  layer RC alone        extraction rules
==============================  ====================  ====================
scan shift ends                 11,576                11,750
mean, standard deviation        -0.07, 0.66 ps        -0.19, 0.46 ps
largest                         +12.05 ps             +4.67 ps
functional ends                 624                   583
mean, standard deviation        -0.95, 2.02 ps        -0.18, 0.98 ps
largest                         +11.69 ps             +3.25 ps
SRAM inputs                     90                    85
mean, standard deviation        -0.85, 3.99 ps        -0.74, 1.98 ps
==============================  ====================  ====================

In the shift mode the 17 ports that come within 20 ps of hold (scan and
ring outputs) read 8.7 ps more pessimistic on the estimate than extracted,
and no end in either mode met hold on the estimate and missed it extracted.

With estimates that foretell extraction, the clock tree stage pads only the
ends that miss hold, with 2 ps in hand, as the route stage already did. On
the layout of run 19 the tree stage added 1,641 hold buffers in place of
run 17's 9,351, the route stage 411 on the global routes, and the eco
stage's hold mend found no end under 2 ps in either mode, so it changed
nothing.

Two ends still needed care. Sign-off read the hold at an accumulator
bank's write data 3.4 ps worse than the flow's timer: run 19 failed
``slack`` at ``g_row[0].u_accum.u_bank.u_macro/wdata_in[45]`` with
-0.87 ps, after the eco stage's schedule trim had made that bank's write
clock 2.5 ps later. The trim now keeps a chain's flavours where hold at the
data inputs of its sinks would fall under 5 ps. The late peak-list leaves
went the other way: a leaf that the tree already clocks late overshot the
+20 ps plan by up to 13.6 ps with even the fastest buffer, and such a leaf
now stays without one where every pin then lies nearer the plan.

Scan chains against the clock tree
----------------------------------

``make shift-hops`` times every hop between two flops of a chain for hold
at FF in the shift mode and splits its need into the clock part (the
capture flop's late arrival less the launch flop's early arrival and the
common path's credit), the check (8 ps of uncertainty and the library's
hold) and the hop's own path (clock to output and wire). The chains of run
17 were stitched by location before the tree, so a hop often joined two
leaf nets of different arrival:

==================================  ===============  ===============
Hops between flops (21,138)         run 17           run 25
==================================  ===============  ===============
clock part, median                  0.56 ps          0.38 ps
clock part, 90th percentile         12.83 ps         1.01 ps
clock part, largest                 43.42 ps         22.84 ps
hops with a clock part over 10 ps   3,714            525
own path, mean                      34.9 ps          43.9 ps
hops with hold buffers              6,285            235
hold buffers on hops                6,594            238
hops that meet hold without them    20,850           21,136
==================================  ===============  ===============

The own path, 26 ps at the least and 35 ps on average in run 17, covers
the check (14 ps) and a clock part of up to about 12 ps, so the hold need
of a hop comes from its clock part alone. In run 17 the tree stage padded
every end under 5 ps on estimated wires, so 6,285 hops got hold buffers
although all but 288 met hold without them on the extracted wires. After the tree each chain is now stitched
again from its latest leaf group to its earliest, with the next group the
nearest one within 3 ps of the latest left. Each chain keeps its flops and
its ports, so the chains stay balanced. No hop crosses a large arrival
difference, so no lockup latch was needed. The new order lengthens the
hops by 41%, from 34.7 to 48.8 mm of Manhattan distance in run 25, which
also makes the own path longer. In run 25 two hops still need padding, and
``make check-scan-final`` shifts through all 16 chains of the final
netlist.

The capture budget at the sample inputs
---------------------------------------

The functional setup margin at the sample inputs at SS fell from 272.4 ps
in run 10 to 142.3 ps in run 17 because hold padding sat on those paths:
ten hold buffers on ``smp_in_i[3]``, 283 ps at SS, five from each of the
tree stage's two hold repairs by their instance numbers. The functional need
is set by the port budget: the input may change 0 ps after the mean
core_clk arrival, which the timer takes at a reference register
early-derated while the capture register is late-derated, with no common
path credited. At FF the tree stage read -61.9 ps at the ingress in run 17
and -45 to -50 ps in runs 20 and 22. In the scan mode the same budget counts from scan_clk, whose trunk
from the south pins, clock mux and tree give 330 ps of latency at FF, and
the mux alone read 35.6 ps early and 57.0 ps late. The shift need at the
ingress was about -60 ps.

The chip drives the functional inputs from its own registers on scan_clk
in a capture cycle, and an ASAP7 flip-flop alone takes at least 22 ps from
clock to output at FF. The scan mode's hold budget of the functional
inputs is now 20 ps past the mean scan_clk arrival (constraints, sign-off
configuration and integration notes). The functional budget stays as the
specification gives it.

Run 20 then had a margin of 257.9 ps in the flow's timer, but run 22,
whose tree differs only in the late leaves, had 207.2 ps: its sample
inputs kept 33 ps of functional hold at FF on the extracted wires, under
seven hold buffers. On the extracted wires the eco stage now gives each
hold buffer between a sample input and its register a faster flavour while
hold keeps 10 ps at FF and SS in both modes. In run 24, which is run 22
with that step, all 246 flavour steps were kept and the margin rose to
267.3 ps in the flow's timer.

Standard-cell power
-------------------

``make power-groups`` sums the sign-off power run's per-instance power at
TT on the workload by group. It fails unless the groups add up to the
sign-off figure less the SRAMs' (the SRAM figures are estimates on
typical-only views).

Each attempt was judged on a layout built from run 17's netlist:

===================================================  ==========  ============
Attempt                                              Standard    Kept
                                                     cells (mW)
===================================================  ==========  ============
run 17                                               52.764
estimates, restitched chains, misses only (run 19)   51.841      yes
LVT leaf buffers of the clock tree (run 21)          52.257      no
registers and logic to RVT on the extracted wires    50.469      yes
(run 23)
run 24, with all kept changes                        50.282
run 25 (``make signoff``)                            50.297
===================================================  ==========  ============

LVT leaf buffers slowed the clock edge at the registers, whose internal
power rose more than the buffers saved, and 163 leaf drivers were sized up
again to keep registers under 338 ps at SS. In the eco stage a register
goes RVT where its output keeps 60 ps of setup slack, a logic cell where
it keeps 150 ps; 20,333 registers and 7,256 logic cells changed in run 23,
4,195 swaps were taken back, and the worst setup at SS fell to 31.2 ps in
the flow's timer (38.4 ps in sign-off). The registers' internal power fell
from 21.10 to 20.12 mW.

By group, at TT on the workload (mW):

====================  =============  =============
Group                 run 17         run 25
====================  =============  =============
clock tree buffers    10.561         9.925
clock gates           0.351          0.355
registers             24.545         23.575
combinational logic   16.515         16.223
hold buffers          0.766          0.190
port buffers          0.025          0.029
standard cells        52.764         50.297
SRAMs (estimate)      100.259        100.284
====================  =============  =============

Run 25 is 4.68% below run 17, short of the 5% (50.13 mW) by 0.17 mW.
The registers draw 23.6 mW, nearly all of it at their clock pins, which
toggle every cycle whatever the data do. Only clock gates would cut that,
and the RTL, which holds the gates that its designers placed, is frozen.

Three more were tried and not kept:

* Clock gates inferred by synthesis on enabled register banks. The
  synthesis reported ``no clock gates: no enable can be taken`` on the
  full RTL, under the register policy ``keep`` that sign-off's register
  pairing needs and also under ``free``, and with constraints of the clocks
  alone. A 16-bit register with a synchronous reset and an enable got its
  gate under the same settings, so the RTL's own structure, each clock
  behind a clock mux of gates, stops it. The RTL is frozen.
* The router's own power recovery (``repair_timing -recover_power``) on the
  eco stage's database changed no cell.
* A placement density of 0.65 or 0.70 in place of 0.60 shortened the
  placed wire (HPWL) by 1.1% and 1.9% and gave a worst setup of -31.9 and
  +14.7 ps after placement, against +42.6 ps, for a gain in wire power of
  about 1%.

Runs
----

Each run below started from run 17's netlist; the tree stage and later
were run again.

======  ==================================================  ==============
Run     Change                                              Stage reached
======  ==================================================  ==============
19      estimates from the rules, chains restitched,        final, sign-off
        hold padded only where it misses                    slack and power
20      run 19 with the 20 ps capture budget                final
21      run 20, late leaves judged by their mean, LVT leaf  final, sign-off
        buffers                                             slack and power
22      run 20, late leaves judged by their mean            final
23      run 19 with the trim's hold floor and the RVT       eco, sign-off
        swaps                                               slack and power
24      run 22 with the eco stage of commit 207b060: the    final
        trim's floor, the RVT swaps and the faster
        sample-input padding
======  ==================================================  ==============

Sign-off
--------

Run 25 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout at commit 207b060, in 82 minutes::

  PASS  slack        36 of 36 items passed
  PASS  crossings    11 of 11 items passed
  PASS  power        6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 124 of the die's 620 windows; --seed draws others
  PASS  goals        3 of 3 items passed
  figures: cell_area_um2=15366 power_mw=150.58 setup_slack_ns=0.031627 hold_slack_ns=0.007388
  SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 12 passed

and each own check rejected its bad input.

==========================================  ===================  ===================
Figure                                      run 17               run 25
==========================================  ===================  ===================
setup, func at SS (sign-off)                +67.7 ps             +31.6 ps
hold, both modes at FF (sign-off)           +8.8 ps              +7.4 ps
sample inputs, setup at SS (sign-off)       142.3 ps             276.5 ps
sample inputs, hold at FF (sign-off)        68.2 ps              11.3 ps
insertion at SS, unscheduled sinks          305.5 to 340.5 ps    299.1 to 332.5 ps
skew at SS                                  35.0 ps              33.4 ps
worst scheduled sink from plan              9.8 ps               12.3 ps
hold buffers                                9,650 (4.67%)        1,992 (1.05%)
placed cells                                99,216               91,064
standard-cell area                          16,064 um2           15,366 um2
SLVT share                                  7.92%                8.20%
standard-cell power at TT (estimate)        52.76 mW             50.30 mW
power in all (estimate)                     153.0 mW             150.6 mW
IR drop, VSS                                1.12%                1.08%
wire length                                 891,704 um           891,658 um
==========================================  ===================  ===================

Setup fell by 36 ps because the eco stage spends setup slack over 60 ps
(registers) and 150 ps (logic) on RVT cells, down to a floor of 30 ps. The
worst scheduled sink is now a late peak-list register, 12.3 ps below its
+20 ps plan at SS.

Run 26 is the release run, ``signoff run signoff/fsync.toml --release``,
on the build of run 25, in the same checkout moved to commit 8c91e9f, which
adds the recorded figures and the pending row of the power target::

  PASS  mutants      2 of 2 items passed
          note: survivor 25 (all): rtl/history_tile.sv:90: u_history.g_tile[0].u_tile.wrapped stuck at 0
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command's release bars pass, and its pending list counts only
its own checks. The power target is this release's own, so release 1.1 is
not declared: the row ``power_groups`` in ``signoff/pending`` keeps it
open. Lower floors for the RVT swaps (45 ps for registers, 100 ps for
logic, a 25 ps floor) were tried on run 25's routes afterwards and drew
150.58 mW in all, the same as run 25, because the take-back, which reverts
every swapped cell on a failing path, then took 800 more registers back.

Hold buffers by path class (``make check-cells``):

=========================  =========  =========
Class                      run 17     run 25
=========================  =========  =========
scan shift (SI pins)       6,611      285
functional                 2,679      1,443
SRAM inputs (accumulator)  305        255
scan enable                16         0
mixed                      39         9
=========================  =========  =========

Not judged: DRC on the 496 windows that the deck did not draw; timing,
power and drop of the SRAMs beyond their typical views and the
specification's figures; the scan mode in the equivalence proof.

The power target was met later, in runs 27 to 34
(``r13_power_take_back.rst``).
