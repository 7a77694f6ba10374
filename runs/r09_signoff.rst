Whole sign-off runs
===================

Run 9 is the flow at commit 44b806d on the frozen RTL, with the denser power
grid (M6 every 5.4 um, M7 to M9 every 10.8 um, each M7 strap under its M9
strap) and the eco stage's hold mend. ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` built the hand-off, ran the sign-off command on the
final layout, and then ran every own check and its run on a bad input.

Sign-off
--------

::

  PASS  lock, placement, size, structure, design, grid, lvs, crossings, equiv,
        coverage, bench, parasitics, slack, corners, macros, rtl, power, ir,
        exceptions, clocks, constrained, sdc, routing, gatesim, drc, mutants, goals
  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 12 pins over; worst rebuffer9469/A 0.3363 ns (at most 0.32)
          fail slew/shift/SS: 12 pins over; worst rebuffer9469/A 0.3363 ns (at most 0.32)
  figures: die_area_um2=59628 core_area_um2=57481 cell_area_um2=15774 wire_length_um=8.8826e+05
           power_mw=152.21 setup_slack_ns=0.047321 hold_slack_ns=0.002813
  SIGNOFF FAIL fsync (not signed off): 27 passed; failed: electrical

Setup (+47.3 ps) and hold (+2.8 ps) are met in both modes at SS, TT and FF,
and IR drop is 1.13% at 152.2 mW. DRC found no marker beyond the 15 rules
that stock blocks break, on 124 of the die's 620 windows. Timing on the
SRAM paths, power and IR drop are estimates, because the SRAMs have only
typical views and the specification's power figures.

The project's own checks all passed::

  PASS  outline  utilisation 53.97% of the scan netlist (14639 + 16381 um2 over 57481 um2)
  PASS  ss  18603 registers, mean 311.4 ps, insertion 294.2 to 332.5 ps (limit 350), skew 38.4 ps (limit 80)
  PASS  ff  18603 registers, mean 203.9 ps, insertion 192.7 to 222.1 ps (limit 350), skew 29.4 ps (limit 80)
  PASS  history      early   ff:    8 pins, plan  -25.0, achieved  -33.6 to  -23.7 ps, worst miss 8.6 ps
  PASS  hold  6188 hold buffers, 496.4 of 15774.3 um2 standard-cell area, 3.15% (limit under 10%)
  PASS  slvt  7199 of 95721 cells, 7.52% (limit 32%)
  check-scan-final: PASS
  own checks: 12 passed

and each rejected its bad input (a broken floorplan, two broken chains, a
lost reset, cut clock roots, a moved plan, and every RVT cell as SLVT).

Cause and fix
-------------

The twelve pins are the inputs of inverters on two branches of the scan
enable tree, driven by an INVx1 and an INVx2. Each mode's constraints hold
scan_en constant, so the timer computes no slew on the tree, and neither the
placement's and the tree's repair nor the eco stage saw it. With the case
analysis lifted, the flow's timer reads 344 ps on the same net.

The eco stage now lifts the case analysis of scan_en, test_mode and scan_clk,
lists every net within 5% of the 320 ps limit, and swaps its driver to SLVT
where hold through it keeps its margin (commit a941408). Three inverters
changed, and no pin is left within 5% of the limit. A structural fix, a
repair of the scan enable tree at placement without the case analysis, would
change every stage after placement and is left for a later run.

Hold mend
---------

Before the hold mend the trimmed layout missed hold at FF by 0.9 ps in
sign-off, on one scan path from a correlator row to a history tile's word
image (``u_history.g_tile[3].u_tile.image[248]``). Hold repair with buffers
found no room in the rows there. The eco stage swapped the launching flop
from LVT to RVT, which gave +12.0 ps of hold at FF with 105 ps of setup
through it, and sign-off then read +2.8 ps as the worst hold of the design.

Run 10
------

Run 10 is the same flow with the slew mend, at commit a941408, through a
second ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``. It changed only
the three inverters' flavour, so every other figure repeats run 9's, and
``runs/signoff.csv`` holds its figures.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: die_area_um2=59628 core_area_um2=57481 cell_area_um2=15774 power_mw=152.21
           setup_slack_ns=0.047321 hold_slack_ns=0.002813
  SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew is now 287 ps at SS, against the limit of 320 ps. Coverage
is 99.8% of lines and 99.2% of branches, and 29 of 30 mutants (19 of 20 in
control logic) are caught. The own checks passed again, and each rejected
its bad input.

Not judged: DRC on the 496 windows that the deck did not draw, and any
timing, power or drop of the SRAMs beyond their typical views and the
specification's figures.
