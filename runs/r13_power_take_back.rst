Release 1.1: the take-back of the slower flavours
==================================================

Run 25 missed the power target of release 1.1 by 0.17 mW: its standard
cells drew 50.297 mW at TT on the workload, 4.68% below run 17's
52.764 mW, against 5% (at most 50.126 mW). Runs 27 to 29 and 32 changed
only the eco stage and ran it on run 25's routed layout, each followed by
the sign-off command's ``--only`` for power and, where named, slack, in a
folder of its own. Run 30 is ``make signoff`` from a clean checkout at
commit bb299ae and run 31 the release run on its build. Run 33 is ``make
signoff`` from a clean checkout at commit e85b77e, which keeps the clock
cells out of the swaps, and run 34 the release run on its build.

Cause
-----

The eco stage swapped every LVT or SLVT register whose output kept 60 ps
of setup slack, and every logic cell that kept 150 ps, to its RVT twin.
It then took swaps back until setup kept 30 ps, and each round gave back
every swapped cell on the 100 worst paths, registers included. In run 25,
4,830 swaps went back, and 20,098 registers and 6,980 logic cells stayed
RVT. Lower floors, tried on run 25's routes after that run, swapped more
logic but lost about 800 more registers to the same take-back and drew the
same power.

A path under the floor needs only its shortfall back, and a path of many
swapped cells gave all of them back. The take-back now gives back one swap
a path in each round, and a path that shares a cell taken back in the same round
waits for the next round. The loop also compared the slack in seconds
against the floor in ps, so it never left early; it now ends when setup
keeps the floor. With the finer take-back, the floors could come down:
45 ps for a register, 100 ps for a logic cell to RVT, and 50 ps for an
SLVT logic cell to LVT.

Which swap a path gives back decides the rest. Run 27 gave back the cell
with the largest delay, and that is the register's clock to output on most
paths, so it lost registers. Run 28 gives back the swapped logic cell with
the largest delay, and the register only where no logic cell on the path
was swapped. Run 29 was run 28 with lower floors (60 ps for logic to RVT,
30 ps for SLVT to LVT).

==================================  ========  ========  ========  ========
On run 25's routes                  run 25    run 27    run 28    run 29
==================================  ========  ========  ========  ========
swaps before the take-back          31,908    39,518    39,518    39,944
taken back                          4,830     7,373     7,276     7,851
registers LVT to RVT                20,098    19,263    21,151    21,151
logic LVT to RVT                    6,980     8,221     7,326     7,359
logic SLVT to RVT                   (above)   4,161     3,496     3,582
logic SLVT to LVT                   0         500       269       1
worst setup at SS, flow's timer     30.27     30.01     30.01     30.01
registers (mW)                      23.575    23.673    23.511    23.511
combinational logic (mW)            16.223    15.962    16.042    16.049
standard cells (mW)                 50.297    50.139    50.046    50.054
below run 17                        4.68%     4.97%     5.15%     5.13%
==================================  ========  ========  ========  ========

Run 28 was kept (commit bb299ae). Its registers save 0.16 mW on run 27's
and its logic loses 0.08 mW. The lower floors of run 29 gave more failing
paths and more swaps back, for no gain. On run 28's layout the sign-off
command's ``--only slack,electrical,clocks`` passed slack and electrical,
with a worst setup of +25.7 ps at SS against 30.01 ps in the flow's timer,
and a worst hold of +9.8 ps at FF.

The clock mux
-------------

Run 30, ``make signoff`` at bb299ae, reproduced run 28 cell for cell and
passed (``SIGNOFF PASS fsync: 28 passed``, own checks 12 passed), and the
release run on its build (run 31, at commit 5e7ac14) passed with 29 checks.
But ``make check-clock`` read the unscheduled core_clk registers 7.8 ps
later than in run 25::

  run 25:  PASS  ss  18603 registers, mean 316.6 ps, insertion 299.1 to 332.5 ps (limit 350), skew 33.4 ps (limit 80)
  run 30:  PASS  ss  18603 registers, mean 324.5 ps, insertion 306.9 to 340.3 ps (limit 350), skew 33.5 ps (limit 80)

No tree buffer had changed. The one cell on the clock path that had was
``_093083_``, the core_clk clock mux that synthesis builds from
``clock_mux`` (an OA222x2 ahead of the tree's root): SLVT in run 25, LVT
in run 30. The swaps left out the tree's buffers by name, but not the
logic cells that drive clock nets. The mux's output kept between 50 and
100 ps of setup slack on the paths that time it as data, so the new SLVT
step took it. Commit e85b77e leaves every cell that drives a clock net
out of the swaps (1,598 cells: the tree's buffers, 347 clock gates, the
three clock muxes, the clock port buffers and the shift-mode balance
buffers). On run 25's routes (run 32) the insertion was 299.0 to 332.5 ps
at SS again, setup +25.7 ps and hold +9.8 ps in sign-off, and the standard
cells drew 50.047 mW.

Sign-off
--------

Run 33 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout at commit e85b77e, in 74 minutes. Its eco stage repeated run 32
swap for swap::

  flow: power: 1598 cells drive clock nets and keep their flavour
  flow: power: 32239 cells to slower flavours (7326 logic cells L to R, 3494 logic cells SL to R, 268 logic cells SL to L, 21151 registers L to R), 7276 taken back; worst setup 30.01 ps at ss
  PASS  slack        36 of 36 items passed
  PASS  power        6 of 6 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 124 of the die's 620 windows; --seed draws others
  figures: cell_area_um2=15366 power_mw=150.33 setup_slack_ns=0.025702 hold_slack_ns=0.009813
  SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  own checks: 12 passed
  standard cells           91064    29.708    20.249    0.091   50.047

and each own check rejected its bad input.

==========================================  ===================  ===================  ===================
Figure                                      run 17               run 25               run 33
==========================================  ===================  ===================  ===================
setup, func at SS (sign-off)                +67.7 ps             +31.6 ps             +25.7 ps
hold, both modes at FF (sign-off)           +8.8 ps              +7.4 ps              +9.8 ps
sample inputs, setup at SS (sign-off)       142.3 ps             276.5 ps             276.2 ps
sample inputs, hold at FF (sign-off)        68.2 ps              11.3 ps              11.9 ps
insertion at SS, unscheduled sinks          305.5 to 340.5 ps    299.1 to 332.5 ps    299.0 to 332.5 ps
skew at SS                                  35.0 ps              33.4 ps              33.5 ps
worst scheduled sink from plan              9.8 ps               12.3 ps              12.3 ps
hold buffers                                9,650 (4.67%)        1,992 (1.05%)        1,992 (1.05%)
placed cells                                99,216               91,064               91,064
SLVT share                                  7.92%                8.20%                5.90%
registers (mW)                              24.545               23.575               23.511
combinational logic (mW)                    16.515               16.223               16.043
clock tree buffers (mW)                     10.561               9.925                9.920
standard-cell power at TT (estimate)        52.764 mW            50.297 mW            50.047 mW
power in all (estimate)                     153.0 mW             150.6 mW             150.3 mW
IR drop, VSS                                1.12%                1.08%                1.08%
==========================================  ===================  ===================  ===================

The standard cells draw 5.15% less than in run 17, against the 5% of
release 1.1. The ring and time clocks now reach their registers about
18 ps earlier at SS than in run 25 (345.3 and 341.6 ps on the mean),
because their clock muxes keep the faster flavour that run 25's swaps had
taken to RVT. No limit applies to their insertion, and their port budgets
count from that mean.

Run 34 is the release run, ``signoff run signoff/fsync.toml --release``,
on the build of run 33, in the same checkout moved to commit 40135b1, which
adds the recorded figures::

  PASS  mutants      2 of 2 items passed
          note: survivor 25 (all): rtl/history_tile.sv:90: u_history.g_tile[0].u_tile.wrapped stuck at 0
  PASS  record       17 of 17 items passed
  SIGNOFF PASS fsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list is empty, and every target of release 1.1 is met, so
release 1.1 is the layout of run 33 at commit 40135b1. Run 31, the release
run on run 30's build, had also passed with 29 checks; it is not the
release, because run 30 had the slower clock mux found above.

Runs 35 and 36 repeat the release from a clean checkout of commit b768fe6,
which changes only documents after 40135b1, on another host with the same
tool versions. Run 35 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
with an empty build folder, in a checkout that has no locked limits beside
it (65 minutes). It rewrote ``runs/signoff.csv`` with no change, and its
figures equal run 33's to the last digit::

  figures: synth_cells=83041 cell_area_um2=15366 power_mw=150.33 setup_slack_ns=0.025702 hold_slack_ns=0.009813
  SIGNOFF PASS fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks: 12 passed

Run 36 is ``signoff run signoff/fsync.toml --release`` on that build, in a
checkout beside the locked limits, so the lock is compared too::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS fsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not judged
----------

DRC on the windows that the deck did not draw; timing, power and drop of
the SRAMs beyond their typical views and the specification's figures; the
scan mode in the equivalence proof. A row region for each row's frequency
search beside its accumulator bank, which the work of this release named
as a candidate, was not tried: it changes the placement, and the power
target was met without it. Synthesis still infers no clock gate: on a
16-bit register with an enable it infers one, and with a ``clock_mux`` in
front of that register's clock it infers none (``no enable can be
taken``), so the RTL's clock muxes stop it.
