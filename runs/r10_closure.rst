Closure at the frozen outline
=============================

Runs 11 to 17 take the signed-off layout of run 10 to a sign-off at the
outline frozen with the RTL, which the locked limits now hold as a goal
(die area at most 59,629 um2). Each finding of a review of run 10 was
judged at placement or on the global routes first. Runs 14 and 17 are whole
sign-off runs from a clean checkout (``make signoff``), at commits b652e4c
and 8acfed9.

Scan enable tree
----------------

Both modes held scan_en constant by case analysis. The timer gives a
constant net no slew, so neither the placement's repair nor the tree's
saw the scan enable tree, and the eco stage of run 10 swapped three
inverters to SLVT after routing. The shift mode also passed no edge
through a clock gate whose enable was held at 1, so the flow left the
gated registers' shift paths to sign-off.

The shift constraints now leave scan_en free, with the scan ports'
budget: it may change 0 to 2 ns after the mean scan_clk arrival at the
registers, so it settles at every scan flop and clock gate within one
scan_clk period. The capture cycle, the scan enable tree and the shift
paths of the gated registers are timed by the flow and by sign-off.

Run 11 first repaired slew at placement with ``-case_ports``, which
buffers a port's own net under case analysis but leaves the tree behind
it constant. The eco stage then still swapped the same three inverters
(``rebuffer10``, ``rebuffer367`` and ``rebuffer774``, each driving eight
or ten inverters of the tree). The placement now lifts the case analysis
of scan_en and test_mode for its repair, with a 20% margin on slew and
load, and the route stage repairs slew again in the shift mode on the
global routes. The placement's repair then found 26 slew violations in
place of 13, and in runs 14, 16 and 17 the eco stage's slew mend found no
net within 5% of the limit, on that tree or elsewhere. The hold of scan_en
against scan_clk took 16 buffers, at the tree's root. In run 17 the worst
slew is 242 ps at SS (limit 320 ps), and the worst setup in the scan mode
is +1.21 ns, from scan_en to a clock gate's test enable.

Hold at the history tiles
-------------------------

Run 10's worst hold path ran from a correlator row into history tile 3's
word image, a scan path of 1.7 ps of wire. It met hold by +8.9 ps after the
tree, missed by 1.35 ps on the global routes, and the flow had no hold
repair after the tree. The fill then took every free site before the eco
stage, which is why that stage found no room for a buffer and swapped the
launching flop to RVT.

The rows at the tile's pin channel were not full. The channel between the
two banks of tile 3 (x 136.2 to 166.1 um, y 2.2 to 49.0 um, 1,398 um2)
held 533 um2 of cells in run 10 (38%), among them 154 um2 of correlator
registers that the placer had spread into it, and 660 um2 of fill. The
finding's cause lies in the flow's order, not in the density, so the
placement was left as it is.

The route stage now repairs hold on the global routes in both modes before
the fill. It pads only the ends that miss, up to 2 ps. Padding every end
under the tree stage's 5 ps again took 5,535 buffers in run 11 and the
block to 102,404 placed cells, above the 100,000 that the locked limits
plan (the sign-off command counts cells without buffers and ties against
1.5 times that figure, so it would not have failed); padding only the
misses took 202 buffers in the shift mode on the same tree. On the extracted
wires the eco stage then found no hold end under 2 ps in either mode, so
its mend swapped nothing.

Guides by the data flow
-----------------------

Each row's frequency search reads its accumulator bank every cycle and
hands one candidate in 16 cycles to the peak lists. In run 10 search 0
sat west of the correlator, 60 um from its bank, and searches 2 and 3 in
the south-east corner, 60 to 100 um from theirs. Run 12 kept the searches'
registers (5,720) in one region from the first bank's channel to the
template bank and up to the north history tiles (x 107.5 to 201.6 um,
y 80.1 to 143.8 um), which lies between the banks and the peak lists.

The stamp store has two parts. Its snapshot table (32 x 64 bits) sits
beside the station time capture and the core configuration in the north
east, where its data come from and go to. Its table of sample tags
(256 x 6 bits) is written with every accepted beat, from the ingress's
channel and index, and read once an estimate, by the estimator's lookup,
so the data flow and the activity both put it beside the ingress, where the
placer had it. Run 13 tried the other side for comparison: its 1,792 cells
in a region beside the estimator (x 230.4 to 267.4 um, y 130.7 to
190.7 um).

Both were judged at placement against the same flow without guides:

========================  ========================  =================  ====================
Figure (after placement)  no guide (runs 14 to 17)  searches (run 12)  sample tags (run 13)
========================  ========================  =================  ====================
wire length (HPWL)        794,662 um                1,283,369 um       823,927 um
worst setup at SS         +24.4 ps                  -82.7 ps           -51.3 ps
total negative slack      0                         -634.4 ps          -340.4 ps
power at TT               15.9 mW                   18.0 mW            16.1 mW
========================  ========================  =================  ====================

With the searches held in the region the correlator spread west and
south (rows 2 and 3 from x 15 to 223 um), the peak lists moved to the
south-east, and search 3's own adders missed by 82.7 ps: the band between
the banks and the peak lists holds about 3,000 um2 of free rows against
about 2,100 um2 of the searches' registers alone. With the sample tags
beside the estimator, the lookup from the tag table into the estimator
became the worst path (``u_stamp_store.lookup_tag[1]``, -51.3 ps). Power
is the flow's estimate at placement with the default activity. Neither
guide is kept; the placement stays as the placer finds it.

Shift hold at the tree
----------------------

With scan_en free the tree stage's shift repair sees the gated registers'
shift paths and the capture cycle. Padding every shift end under 5 ps there
took 4,411 buffers in run 14, against 2,516 in run 10. Run 15 padded only
the ends that missed (2,120 buffers, 96,682 cells), but an end that met
hold on the estimated wires then missed on the extracted ones: the shift
path into ``u_history.g_tile[3].u_tile.image[75]`` read -1.14 ps at FF after
the eco stage, and -5.35 ps when the global-route repair aimed at 5 ps
instead of 2. The same tile's word image held run 10's worst path. Why the
estimated and extracted hold of that path differ by 7 to 10 ps was not
found. The tree stage keeps the full repair, and about 2,300 buffers are
the price of the margin.

Capture cycle
-------------

Run 14 failed sign-off's crossing check in the shift mode alone: with
scan_en free the capture cycle takes the functional inputs into scan_clk
registers, and these inputs had only a bound of one scan period and no
clock, so 117 of them read as asynchronous crossings. In a capture cycle
every register of the chip runs on scan_clk, so the shift constraints now
give every functional port the scan ports' budget (0 to 2 ns against the
mean scan_clk arrival) in place of the two bounds (commit 8acfed9). The
crossing check then passed on that netlist. The budget has a cost: hold
repair in the scan mode pads the paths from the sample inputs to the
ingress registers, and their setup margin at SS in the functional mode fell
from 272.4 ps (run 10) to 142.3 ps (run 17), while their hold margin rose
from 61.3 to 161.9 ps. Which ends set the padding was not traced.

Mutants
-------

The history tile's ``wrapped`` flag rises only after one channel has
written 65,536 samples, which no bench run reached. The new ``long_run``
case carries every channel past that point (1,072,068 core cycles, 35 to
38 s in Verilator) and runs as an extra bench of the sign-off
configuration; ``make long-run-broken`` shows it failing with the flag held
at 0. In run 14 the mutant check caught 30 of 30 mutants over all modules
with it (29 of 30 by the twelve short runs alone, which is what binds at a
release), and 19 of 20 in control logic. The survivor in control logic, a
constant of peak_list's clear loop, changes only the index of an entry that
the same cycle makes invalid; ``tests/README.rst`` gives the argument, which
was made from the code and not proved by a tool.

Planned size
------------

``make unit-cells`` counts the cells of a netlist by unit, with each
combinational cell in the unit of the registers it feeds. The
specification's planned size is now the measured one (section Rates, Size),
and the README's cell row follows it.

Sign-off
--------

Run 14 (commit b652e4c) passed every check but crossings, which failed in
the shift mode as described above. Run 17 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout at commit 8acfed9::

  PASS  slack        36 of 36 items passed
  PASS  crossings    11 of 11 items passed
  PASS  electrical   13 of 13 items passed
  PASS  goals        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: die_area_um2=59628 core_area_um2=57481 cell_area_um2=16064
           power_mw=153.02 setup_slack_ns=0.067726 hold_slack_ns=0.008801
  SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 12 passed

and each own check rejected its bad input. ``runs/signoff.csv`` holds run
17's figures.

==========================================  ===================  ===================
Figure                                      run 10               run 17
==========================================  ===================  ===================
setup, func at SS (sign-off)                +47.3 ps             +67.7 ps
hold, both modes at FF (sign-off)           +2.8 ps              +8.8 ps
worst slew at SS                            287 ps               242 ps
insertion at SS, unscheduled sinks          294.2 to 332.5 ps    305.5 to 340.5 ps
skew at SS                                  38.4 ps              35.0 ps
worst scheduled sink from plan              8.6 ps               9.8 ps
eco stage: hold mends, slew mends           1, 3                 0, 0
hold buffers                                6,188 (3.15%)        9,650 (4.67%)
placed cells                                95,721               99,216
SLVT share                                  7.52%                7.92%
power (estimate)                            152.2 mW             153.0 mW
IR drop, VSS                                1.13%                1.12%
wire length                                 888,258 um           891,704 um
mutants, all and control                    29/30, 19/20         30/30, 19/20
coverage, lines and branches                99.8%, 99.2%         100%, 99.5%
==========================================  ===================  ===================

The hold buffers by path class (``make check-cells``):

=========================  =========  =========
Class                      run 10     run 17
=========================  =========  =========
scan shift (SI pins)       3,875      6,611
functional                 2,117      2,679
SRAM inputs (accumulator)  195        305
scan enable                0          16
mixed                      1          39
=========================  =========  =========

The shift class grew because the flow now sees the shift paths of the
gated registers, which both modes hid before. The insertion delay rose by
8 ps at the far end and stays 9.5 ps inside the limit. The tree came out
slower after the placement's repair of the scan enable tree moved cells
beside it: 217 leaf drivers were resized against 9 before.

Not judged: DRC on the 496 windows that the deck did not draw; timing,
power and drop of the SRAMs beyond their typical views and the
specification's figures; the scan mode in the equivalence proof.
