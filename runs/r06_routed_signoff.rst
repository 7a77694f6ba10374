Sign-off on the first routed layout
===================================

The first detailed route of run 4 (flow at 5a80337, RTL at 6e81adc) was
given to the sign-off command with a scratch configuration that pointed its
files at that build, for the checks of timing, placement, macros, grid,
routing and antennas. There is no GDS yet, so DRC, LVS, power and IR drop
did not run.

::

  PASS  parasitics   3 of 3 items passed
  FAIL  slack        33 of 36 items passed
          fail hold/shift/SS: -0.17812 ns, u_time_sync.snapshot_toggle to u_time_sync.u_toggle_sync.stage; 290 of 45322 endpoints miss
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  constrained  19 of 19 items passed
  FAIL  placement    fail legal: check_placement: placed in rows (106): PHY_EDGE_ROW_173_2_Left_1213 ...
  FAIL  electrical   fail port_buffers: 79 ports meet logic with no buffer or pad between
  FAIL  routing      4 of 14 items passed (Metal_Spacing/M4 240, Short/M4 108, Lef58EolKeepOut/M4 90 ...)
  figures: setup_slack_ns=0.02763 hold_slack_ns=-0.17812 cell_area_um2=15821 wire_length_um=8.3972e+05

Setup is met in both modes at every corner with extracted parasitics, 5%
OCV and the typical-only SRAM views derated by 10% (an estimate, since those
views are typical only). Hold is met in the functional mode. Four faults
remain, each with its cause:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - hold in shift mode, -178 ps
     - with every domain on scan_clk, the ring and time trees were about 150 ps
       shorter than the core's, so the crossings raced
     - the tree stage pads the ring and time roots and repairs hold in shift
       mode too (commit 81fffbc), which ends at +12.7 ps at FF on the tree;
       not yet seen by sign-off
   * - 486 router markers
     - the register file's M4 supply stripes start 0.024 um from its signal
       pins, and logic crowds the pin edges of accumulator banks 0 and 1
     - floorplan and power grid at those pin edges (run record r05)
   * - end caps under halos
     - rows are cut after the end caps are placed, so 106 end caps lie under
       the hard halo blockages
     - rows cut round the halos first (run record r05)
   * - ports without buffers
     - the place stage inserts no port buffers
     - port buffering in the place stage (run record r05)

Not run: DRC, LVS, power, IR drop, gate simulation of the final netlist,
equivalence of the routed netlist, and the skew and schedule checks on
extracted parasitics.
