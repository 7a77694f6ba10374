Final stage and timing sign-off of the routed layout
====================================================

Run 7 rebuilt the flow of commit 20d1776 from a clean build folder, which
gave the same routed layout as run 6, and added the final stage: the SPEF
from extraction, the netlist, the constraints of both modes, the GDS merge
and the views. The project's clock, schedule and cell-mix checks ran on the
final DEF with the extracted parasitics, and the sign-off command ran its
timing checks on the routed layout (``--only
slack,clocks,electrical,parasitics,corners``).

Clock figures, estimated and extracted
--------------------------------------

The insertion miss of run 6 came from the estimate of the wires. On the
extracted wires the tree meets its limits with 12 ps in hand.

====================================  ===================  ===================  =============
Figure (SS)                           tree, placement RC   global routes        extracted
====================================  ===================  ===================  =============
insertion, unscheduled core_clk       317.9 to 353.4 ps    310.0 to 381.3 ps    293.3 to 337.9 ps
skew                                  35.5 ps              71.4 ps              44.6 ps
worst scheduled sink from plan        3.9 ps (history)     16.9 ps (delay)      11.9 ps (peaks)
====================================  ===================  ===================  =============

::

  PASS  ss  18603 registers, mean 311.2 ps, insertion 293.3 to 337.9 ps (limit 350), skew 44.6 ps (limit 80)
  PASS  ff  18603 registers, mean 190.6 ps, insertion 179.5 to 203.9 ps (limit 350), skew 24.4 ps (limit 80)
  PASS  hold  9965 hold buffers, 771.9 of 16080.7 um2 standard-cell area, 4.80% (limit under 10%)
  PASS  slvt  4485 of 99142 cells, 4.52% (limit 32%)

Sign-off timing
---------------

::

  OPEN  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core_clk
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  FAIL  slack        36 of 37 items passed
          fail pending/hold/*: nothing fails under the pending row fsync:slack:hold/*: remove the row
  PASS  clocks       16 of 16 items passed
  figures: period_ns=0.909 setup_slack_ns=0.044164 hold_slack_ns=0.003976

Setup (+44.2 ps) and hold (+4.0 ps) are met in both modes at SS, TT and FF.
These figures rest on the typical-only SRAM views and are estimates on the
paths that touch the macros. The only failing item was the pending row for
hold, which no longer had anything under it, and the core_clk port buffer.

Cause and fix
-------------

The core_clk port was left unbuffered because a buffer there pushed the
insertion past 350 ps on estimated wires. With LVT tree buffers and LVT
clock gates, the margin on extracted wires was 12 ps, too small for a
buffer and the scan netlist's larger outline (run 8). The next run builds
the tree of SLVT buffers, swaps the 347 clock gates for SLVT, buffers the
port with an SLVT cell and fills the rows before detailed routing.

Not run: DRC, LVS, power, IR drop, gate simulation, equivalence, the rtl
check and the layout checks on this layout. The GDS had no fill cells.
