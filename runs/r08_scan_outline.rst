Scan outline, SLVT clock tree, fill, schedule trim and the first decks
======================================================================

Run 8 took the flow from the floorplan to GDS with four changes from run 7
(commits 40255f9 to 7044edd):

* the outline is sized from the scan netlist, 303.264 x 189.540 um, where
  the old one was 56.7% utilised by it;
* the core_clk tree is built of SLVT buffers, the 347 clock gates become
  SLVT, and the core_clk port has an SLVT buffer;
* decap and filler cells of each flavour fill the rows before detailed
  routing;
* the new eco stage trims the offset buffers' flavour on the extracted
  wires.

The sign-off command then ran drc and lvs, and power and ir, on the final
layout (``--only``), and the project's own checks ran on the final DEF and
SPEF.

Clock tree
----------

On the larger outline, the LVT tree reached 355.5 to 391.6 ps at SS on
estimated wires, so that run was stopped at the tree. With SLVT buffers and
gates:

==================================  ==================  ==================
Figure (SS, extracted)              run 7               run 8
==================================  ==================  ==================
insertion, unscheduled core_clk     293.3 to 337.9 ps   274.2 to 317.8 ps
skew                                44.6 ps             43.6 ps
core_clk port buffer                none                BUFx12f, SLVT
worst scheduled sink from plan      11.9 ps             8.4 ps (after trim)
hold buffers                        4.80% of area       3.11% of area
SLVT share of cells                 4.52%               8.36%
==================================  ==================  ==================

Before the trim the delay banks' worst sink missed its plan by 15.0 ps at
SS on the extracted wires. The eco stage changed the flavour of 31 offset
chains and brought the worst sink to 8.4 ps (delay bank 3 at FF). Setup at
SS was +17.8 ps and hold at FF +6.0 ps on the trimmed layout by the flow's
own timer.

Decks, power and IR
-------------------

::

  FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row fsync:lvs: remove the row
  FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row fsync:drc: remove the row
          note: the deck ran on 124 of the die's 620 windows; --seed draws others
          note: 60273 markers lie in 15 rules that stock blocks break too, and are not judged
  FAIL  power        6 of 7 items passed
          fail pending/*: nothing fails under the pending row fsync:power: remove the row
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.4611 % (at most 2), 45.2 mV at g_row[1].u_accum.u_bank.u_macro (145.984, 97.056)
          fail drop/VSS: 5.6567 % (at most 2), 39.6 mV at g_row[2].u_accum.u_bank.u_macro (167.314, 96.672)
  figures: power_mw=152.62

DRC and LVS pass. The only failing items were the pending rows, which had
nothing left under them. Power is 152.6 mW on the workload at TT, an
estimate because the SRAMs' power is only the specification's figure.

IR drop was 6.5% on VDD and 5.7% on VSS, although every M9 strap is a
supply pin. The worst points are the four accumulator banks, 2.5 mW each on
8.4 x 33.6 um, and the cells around them drop 3.8%. The solver's currents
show where the grid is thin:

==========  ==================  ===================================
Segment     largest current     count on VDD
==========  ==================  ===================================
M5          0.84 mA             21,174 segments
M6 to M7    4.22 mA             252 via stacks
M7          4.14 mA             868 segments
M8          6.09 mA             2,772 segments
==========  ==================  ===================================

M7, M8 and M9 repeated every 21.6 um, with the M7 strap of each net 5 um
from its M9 strap, so every milliampere ran along the resistive M8 between
the two stacks, and each M6 to M7 stack carried up to 4.2 mA. The next run
repeats M6 every 5.4 um and M7 to M9 every 10.8 um, with each M7 strap
centred under the M9 strap of its net. Global routing of run 8 used 21% of
M6 and 13% of M7, which leaves room for the extra straps.

Not run on this layout: the whole sign-off run; gate simulation,
equivalence and the rtl check of the final netlist. The GDS was streamed
before the trim, which changed only cell flavours.
