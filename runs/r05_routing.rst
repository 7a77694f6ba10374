Detailed routing
================

This run takes the flow of the clock tree run to a detailed route without
violations. Three faults that the layout checks found on the routed design
of run 5 were traced to the floorplan, the power grid and the placement
stage, and each was fixed there.

Accumulator pin edges
---------------------

Of the 486 violations left by the router, 450 sat at the west pin edges of
accumulator banks 0 and 1. The violations name the register file itself,
with shorts and spacing on M4 between its VDD and VSS straps and signal
nets. The fakeregfile_128x64 has its signal pins on M4 from x = 0 to
0.024 um, while its M4 supply straps start at x = 0.048 um, and its M4
obstruction begins at 0.1 um. A pin that is reached on M4 from the west is
clean. A pin that is reached from M5 through a via is not, because the via's
M4 enclosure reaches past the end of the pin onto the supply strap. The
router took that way in where the M4 tracks in front of the pins were
taken, which was at banks 0 and 1, where the correlator and the two
frequency searches were placed right up to the halo. The banks stood
6.48 um apart, so each pin edge but the first faced only 2.5 um of rows
between two halos.

The macro stage now does three things at these banks:

* The banks stand 12.96 um apart (``accum_gap``), with bank 3 where it was.
* A soft blockage 3.24 um deep (``accum_keepout``) lies in front of each
  halo on the pin side, so the global placer leaves those M4 tracks to the
  pin wires.
* An M5 obstruction covers the pin column of each bank, from 0.072 um west
  of the edge to 0.1 um inside it, so no via can land on a pin.

The other 23 violations were spacing on M8 and M9 between the VDD and VSS
straps of each pair. The straps are 1.6 um wide, and the technology asks
1.0 um beside wires over 1 um wide on a long parallel run, not the 0.8 um
that the grid had. The power grid now spaces them 1.0 um apart.

End caps under blockages
------------------------

The legaliser's check rejected 106 end caps (``placed in rows``). They sat
in the rows cut by the halos of the history banks, inside the blockages at
the channel mouths. Those blockages had a density limit of 50%, which the
legaliser and its check treat as hard, so every end cap under one failed.
The mouth blockages are now soft. The global placer keeps out of them, and
the legaliser may still use the rows.

Port buffers
------------

Sign-off found 79 ports that met logic with no buffer. The placement stage
now runs ``buffer_ports`` on inputs and outputs after the scan chains are
stitched (119 inputs and 101 outputs), and gives a BUFx4 of its own to five
inputs that it leaves out: ring_clk and time_clk, and scan_clk, scan_en and
test_mode, which are held by case analysis in the functional mode. The clock tree stage follows the scan_clk port buffer when it lays
the scan clock trunk.

core_clk is left without a port buffer. With one, the core registers
arrived at 330 to 364 ps at SS after the tree, over the 350 ps limit. The
late-leaf step of the tree stage may now choose SLVT buffers as well.

Results
-------

::

  [INFO DRT-0199]   Number of violations = 0.
  flow: global route: 0 congestion markers
  flow: after global route: setup slack at ss 35.65 ps, hold slack at ff -0.58 ps
  FAIL  ss  18603 registers, mean 331.5 ps, insertion 317.9 to 353.4 ps (limit 350), skew 35.5 ps (limit 80)
  PASS  hold  9965 hold buffers, 771.9 of 16080.7 um2 standard-cell area, 4.80% (limit under 10%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - This run
   * - router violations after detailed routing
     - 486
     - 0
   * - end caps failing ``placed in rows``
     - 106
     - 0
   * - ports meeting logic without a buffer
     - 79
     - 1 (core_clk)
   * - accumulator banks, west edges (um)
     - 135.1, 150.0, 164.8, 179.7
     - 115.7, 137.0, 158.3, 179.7
   * - insertion at SS after the tree (ps)
     - 315.7 to 347.5
     - 317.9 to 353.4
   * - worst setup slack at SS, global route (ps)
     - +17.9
     - +35.7
   * - worst hold slack at FF, global route (ps)
     - +9.3
     - -0.6

Not checked in this run
-----------------------

* Insertion is over its limit. check_clock reads 353.4 ps at SS for the
  latest core register, 3.4 ps over 350 ps (347.5 ps in run 5). The tree
  came out longer on the new placement (41 mm of wire and a depth of 14,
  against 39 mm and 12), and on the global routes it reads 310.0 to
  381.3 ps. The tree needs its own run.
* Hold at FF on the global routes is -0.6 ps, so the hold repair after the
  tree needs a margin for the routes.
* Of the layout checks of sign-off on the routed design, placement (4 of 4
  items, ``check_placement`` included) and routing (6 of 6) passed. The
  electrical check, and with it the port buffers, was not run on this
  layout.
* Timing with extracted parasitics, and equivalence of the routed netlist.
