Clock tree and skew schedule
============================

The clock tree stage (``flow/cts.tcl``) and the route stage
(``flow/route.tcl``) were run on the placement of run 3 (``make place`` at
6e81adc), with the scripts of commit d44d412 and the tree builder's skew
bound ``-max_skew 50`` given in ``CTS_ARGS``. Figures are from the flow's
placement estimates (clock wires on M5) unless they say global route.

Tree
----

Left to itself, the tree builder spent skew on the data paths and spread the
core_clk registers over 350 ps. With a bound of 50 ps the registers came
within 30 ps of each other, but the latest one sat at 408 ps. About 40 ps of
that came from two buffers that the builder put on the few microns between
the core_clk pin and its clock mux, which sits beside the pin. The stage now
takes those buffers out. A BUFx12f root and clusters of 32 registers brought
the latest register to 348 ps, and upsizing the drivers of the 152 leaf nets
whose registers arrived after 338 ps pulled the tail to 343 ps before the
SRAM clock pins were hung back.

The first way of hanging the SRAM clock pins back took a tree net up to
120 um away and drove the pin from a buffer beside that net's driver. Where
no tap was early enough, it climbed the tree up to the mux output. The long
wires to the 25 fF SRAM pins then loaded the root, and the whole tree moved
230 ps later. Each pin now hangs from its tap through two buffers, a small
one beside the tap driver and one beside the pin. The mux output and the
root's own nets are never tapped. Each try corrects the guess for the delay
of the two buffers, and the best of five tries stays.

In shift mode the three trees hang from scan_clk, and the ring and time trees
were 150 ps shorter than the core's. The functional crossings then missed
hold by up to 149 ps at FF. The roots of the ring and time trees are now
padded with 10 and 13 buffers, and hold is repaired in shift mode as well.

Skew schedule
-------------

Each offset counts from the mean arrival of the unscheduled core_clk
registers. The slacks below were read with every SRAM clock pin hung on its
nearest leaf net and then moved to the mean, before any repair.

===========  =======  ============  ======================================================
Group        Role     SS / FF (ps)  Reason
===========  =======  ============  ======================================================
history      early    -42 / -25     Hold into the write data at FF is -17 ps on the tree.
                                    Setup into the bank keeps 61 ps at SS, and the read
                                    to the window register gains 42 ps (100 ps before).
template     early    -70 / -50     The read to the row-0 sign select (stage1_product)
                                    has only 5 ps at SS on the tree. Hold at FF is
                                    -29 ps, and setup into the bank has 527 ps.
accum read   early    -58 / -40     The read to the 16-bit add has 40 ps at SS, and hold
                                    of raddr at FF is -30 ps.
accum write  on-tree  0 / 0         Stays on the tree. Its 30 ps of write-data hold at FF
                                    is left to hold repair.
delay        early    -42 / -30     Hold at FF is -18 ps, and every setup into and out of
                                    the banks has over 300 ps.
peaks        late     +20 / +12     See below.
===========  =======  ============  ======================================================

The ratio of SS to FF is that of the built tree, about 1.6 where the offset
is tree delay and 1.4 where a long wire to the pin adds delay that does not
scale with the corner. Every early offset was sized for hold at FF first, and
the setup figures at SS above were read with the SS offset.

The peak lists were expected to gain from a late clock, but the
compare-select-shift loop runs from list registers to list registers inside
``u_peaks``, so it gains nothing. The paths into the lists from the frequency
searches had about 70 ps at SS with ideal clocks, and the paths out to the
estimator (``pick_expect_pair``) had 13.5 ps. A late clock only moves slack
from the second to the first, so the offset was kept at 20 ps, which setup
repair recovered on the estimator paths.

::

  flow: unscheduled ss: 18603 registers, mean 333.5, insertion 315.7 to 347.5, skew 31.8 ps
  flow: unscheduled ff: 18603 registers, mean 206.5, insertion 195.0 to 216.9, skew 22.0 ps
  PASS  template     early   ss:    1 pins, plan  -70.0, achieved  -67.3 to  -67.3 ps, worst miss 2.7 ps
  PASS  history      early   ff:    8 pins, plan  -25.0, achieved  -30.6 to  -15.3 ps, worst miss 9.7 ps
  PASS  peaks        late    ss: 1462 pins, plan  +20.0, achieved  +13.6 to  +25.5 ps, worst miss 6.4 ps
  PASS  hold  10296 hold buffers, 805.3 of 16068.4 um2 standard-cell area, 5.01% (limit under 10%)
  flow: after global route: setup slack at ss 17.93 ps, hold slack at ff 9.27 ps
  [WARNING DRT-9910] 486 violations are left after 4 rounds; this layout does not close.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (run 3)
     - Clock tree
     - Global route
   * - standard cells
     - 87,254
     - 98,901
     - 98,901
   * - standard-cell area (um2)
     - 14,976
     - 16,068
     - 16,068
   * - insertion at SS, unscheduled (ps)
     - ideal
     - 315.7 to 347.5
     - 309.6 to 351.9
   * - skew at SS / FF (ps)
     - ideal
     - 31.8 / 22.0
     - 42.2 / 29.1
   * - worst setup slack at SS (ps)
     - +23.5
     - +21.9
     - +17.9
   * - worst hold slack at FF (ps)
     - not timed
     - +11.1 (shift +12.7)
     - +9.3
   * - hold buffers (share of area)
     - 0
     - 10,296 (5.0%)
     - 10,296 (5.0%)
   * - SLVT share of cells
     - 7.0%
     - 4.0%
     - 4.0%

Global routing ends without overflow (4,199 tracks of overflow in the first
routes, none after the extra passes), with signals on M2 to M7 and clocks on
M4 to M7. Detailed routing does not close. Of its 486 markers, 450 lie at the pin
edges of accumulator banks 0 and 1 (x = 135.2 and 150.0 um), 415 of them on M4.
The router reports these pins as hemmed in by obstructions or supply wires.
The fakeregfile's M4 supply stripes begin 0.024 um east of its signal pins,
and the correlator and the two frequency searches that the placer put west
of the array crowd these two pin edges. Banks 2 and 3, with the same
macro, have 6 markers between them. Another seed and other layer adjustments in global
routing left 490 to 550 markers. An M4 obstruction over the banks raised the
count to 1,845. Another 23 are spacing on M8 and M9 along the west and south
edges of the power grid, and the rest are scattered. Both causes lie in the floorplan and the power grid.

Not checked in this run
-----------------------

* Timing with extracted parasitics, and setup and hold after detailed
  routing. The routed database holds the markers above.
* Insertion against its limit beyond the placement estimate. On the global
  routes the latest register reads 351.9 ps at SS, 1.9 ps over the limit,
  while every scheduled sink stays within 14 ps of its plan. With OpenROAD's
  own placement estimate, which prices every clock wire on M5, the tree
  reads 29 ps later (346.6 to 374.6 ps). The flow's estimate prices the
  trunks by the layers that they are routed on.
* The GDS merge, sign-off, IR drop and power.
* Equivalence after repair. Setup repair rebuilt 532 cones of logic and
  swapped pins on 105 cells, so the routed netlist needs its own proof.
* ``check_placement`` on the legalized design. It already reports 106 end
  caps under the hard halo blockages from the macro stage.
