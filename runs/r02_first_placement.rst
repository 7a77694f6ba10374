First placement
===============

The design was taken through floorplan, macro and pin placement, the power
grid, the scan flop swap, global placement, chain stitching and a second
placement (``make place``), first at commit 1201031 and again at a5b23ce
after the constraints found their helper through the environment.

::

  flow: standard cells 13098.7 um2, macros 16381.3 um2, core 295.920 x 184.950 um (54730.4 um2), utilisation 53.86%, aspect 1.600
  flow: 17 macros placed, legal
  flow: 21154 flops swapped for scan flops; SE on scan_en
  flow: stitched 16 chains; first stages of synchronisers: 9
  flow: setup at ss after placement: WNS 23.49, TNS 0.00 (ps)

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - cells
     - 83,058
     - 87,252
   * - standard-cell area (um2)
     - 13,099
     - 14,976
   * - utilisation of the core
     - 53.9%
     - about 57%
   * - worst setup slack at SS (ps)
     - -206 (ideal wires, no buffers)
     - +23.5 (ideal clocks)

The scan swap added 11.8% of cell area and placement about 4,200 buffers,
which is why utilisation rose above the 54% that sized the outline. The
floorplan check passed on the placed design: tiles of facing history banks
on both long edges, delay banks in two facing columns, pins on their sides,
16 chains (core 14 x 1,433 to 1,434 flops, ring 1,018, time 71), none
crossing a domain.

The picture of the placed design shows the frequency searches of two rows
placed west of the correlator, beside the ingress, away from their
accumulator banks. Timing is met with ideal clocks, so this was left for the
clock tree run, where the skew schedule of the accumulator banks will show
whether the long wires cost slack.

Not checked in this run: the clock tree, hold, routing, and timing with
extracted parasitics. The slack is the placer's, with ideal clocks and
placement-estimated wires.
