First synthesis and the number of rows
======================================

The full RTL at commit 1fc7735 was synthesized at SS with scan-ready flops
(``make synth``), to count cells and to set ROWS.

::

  83022 cells, 21154 of them registers, area 29090.7
  census: 83005 standard cells, 21154 flops, SLVT 4.6%, 17 macros

The area figure includes the 16,381 um2 of macros, so the standard cells take
about 12,709 um2. The count is 66% above the planned 50,000, with the
smallest array that keeps up (four rows). The largest contributors, from
synthesis of each unit on its own, are the correlator (about 26,700 cells),
the four frequency searches (about 6,100 each), the peak lists (7,200), the
stamp store (7,800 with its clock gates, 11,500 without) and the estimator
(3,600).

ROWS stays 4. Five or six rows would only add cells, and the specification
(Rates) and the design review (R6, R12) show that they would do no work at
the required sample rate and would overflow the delay line. The 50,000
cells of the plan are an estimate, and the count stays well under the
100,000 cells of the sign-off limits.

The worst path before any repair ran through a frequency search: a rotation
select with a fan-out of 87 drives a 20-bit ripple adder, 336 ps short of
the period with ideal wires and no buffering. Synthesis counts it as met
once the layout buffers the select, and the first placement (run 2)
confirmed that.

Not checked in this run: timing with a clock tree, hold, and the scan
netlist (scan flops are swapped in after the floorplan).
