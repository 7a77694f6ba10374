Runs
====

Each row is one run of the flow on the full design. Slack is at SS
(0.63 V, 100 C) with 5% OCV and the 3% setup uncertainty, in ps. Area is
standard-cell area in um2. The records beside this page give the cause
and the fix of each run that decided something. ``signoff.csv`` holds
the main figures of run 33 for ``fsync``, of run 42 for ``fsync_eco1``,
of run 53 for ``fsync_eco2`` and of run 62 for ``fsync_eco3``;
``make signoff SIGNOFF_FLAGS=--record``
writes it, runs 41 and 45 wrote the first two again with the same values,
and later sign-off runs are held within 2% of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 1fc7735
     - synthesis
     - -336 (before repair)
     - n/a
     - not timed
     - n/a
     - n/a
     - 12,709
     - r01_first_synthesis.rst
   * - 2
     - 1201031
     - global placement
     - +21.9
     - 0
     - not timed
     - not routed
     - not routed
     - 14,976
     - r02_first_placement.rst
   * - 3
     - a5b23ce
     - global placement
     - +23.5
     - 0
     - not timed
     - not routed
     - not routed
     - 14,976
     - r02_first_placement.rst
   * - 4
     - 5a80337 (flow), 6e81adc (RTL)
     - clock tree, global route
     - +17.9
     - 0
     - +9.3 at FF
     - 0
     - not routed
     - 16,068
     - r04_clock_tree.rst
   * - 5
     - 5a80337 (flow), 6e81adc (RTL)
     - detailed route, sign-off of timing and layout
     - +27.6 (sign-off, extracted)
     - 0
     - -178 in shift mode at SS
     - 0
     - 486 router markers
     - 15,821
     - r06_routed_signoff.rst
   * - 6
     - edb2a40
     - detailed route
     - +35.7 (global route)
     - 0
     - -0.6 at FF (global route)
     - 0
     - 0
     - 16,081
     - r05_routing.rst
   * - 7
     - 20d1776
     - final stage, sign-off of timing
     - +44.2 (sign-off, extracted)
     - 0
     - +4.0 (sign-off, extracted)
     - 0
     - 0 router markers; decks not run
     - 16,081
     - r07_final_stage.rst
   * - 8
     - 7044edd
     - GDS, sign-off of decks, power and IR drop
     - +17.8 (flow's timer, extracted)
     - 0
     - +6.0 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; DRC and LVS pass
     - 15,824
     - r08_scan_outline.rst
   * - 9
     - 44b806d
     - GDS, whole sign-off run (``make signoff``)
     - +47.3 (sign-off, extracted)
     - 0
     - +2.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; slew over on 12 pins
     - 15,774
     - r09_signoff.rst
   * - 10
     - a941408
     - GDS, whole sign-off run (``make signoff``)
     - +47.3 (sign-off, extracted)
     - 0
     - +2.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 15,774
     - r09_signoff.rst
   * - 11
     - working tree before dbe3dda
     - eco stage on the extracted wires
     - +64.5 (flow's timer, extracted)
     - 0
     - +9.9 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - 16,281 (102,404 cells)
     - r10_closure.rst
   * - 12
     - working tree before 4903d3b
     - global placement, search region
     - -82.7
     - -634.4
     - not timed
     - not routed
     - not routed
     - not counted
     - r10_closure.rst
   * - 13
     - working tree before 4903d3b
     - global placement, sample tag region
     - -51.3
     - -340.4
     - not timed
     - not routed
     - not routed
     - not counted
     - r10_closure.rst
   * - 14
     - b652e4c
     - GDS, whole sign-off run (``make signoff``)
     - +78.1 (sign-off, extracted)
     - 0
     - +10.3 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; crossings fail in shift
     - 16,056
     - r10_closure.rst
   * - 15
     - working tree before 8acfed9
     - eco stage, shift hold padded only where missed
     - +42.7 (flow's timer, extracted)
     - 0
     - -1.1 in shift at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - 15,880
     - r10_closure.rst
   * - 16
     - working tree of 8acfed9
     - eco stage on the extracted wires
     - +57.6 (flow's timer, extracted)
     - 0
     - +8.0 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - 16,064
     - r10_closure.rst
   * - 17
     - 8acfed9
     - GDS, whole sign-off run (``make signoff``)
     - +67.7 (sign-off, extracted)
     - 0
     - +8.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 16,064
     - r10_closure.rst
   * - 18
     - ce89058 (the build of run 17)
     - release run (``signoff run --release``)
     - +67.7 (sign-off, extracted)
     - 0
     - +8.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS, 29 checks
     - 16,064
     - r11_release.rst
   * - 19
     - working tree of 4d82c6e
     - final stage; sign-off of slack and power
     - +61.3 (sign-off, extracted)
     - 0
     - -0.9 (sign-off, extracted); slack fails at one SRAM input
     - 0
     - 0 router markers; decks not run
     - 15,377 (91,147 cells)
     - r12_release_1_1.rst
   * - 20
     - working tree of f30b2c7
     - final stage
     - +47.2 (flow's timer, extracted)
     - 0
     - +6.1 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - not counted
     - r12_release_1_1.rst
   * - 21
     - working tree of 5b4770d, late leaves judged by their mean
     - final stage; sign-off of slack and power
     - +98.3 (sign-off, extracted)
     - 0
     - +1.0 (sign-off, extracted)
     - 0
     - 0 router markers; decks not run
     - not counted
     - r12_release_1_1.rst
   * - 22
     - working tree of f30b2c7, late leaves judged by their mean
     - final stage
     - +59.8 (flow's timer, extracted)
     - 0
     - +3.6 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - not counted
     - r12_release_1_1.rst
   * - 23
     - eco stage of 25c052b on run 19's routes
     - eco stage; sign-off of slack and power
     - +38.4 (sign-off, extracted)
     - 0
     - +5.1 (sign-off, extracted)
     - 0
     - 0 router markers; decks not run
     - not counted
     - r12_release_1_1.rst
   * - 24
     - eco stage of 207b060 on run 22's routes
     - final stage
     - +30.2 (flow's timer, extracted)
     - 0
     - +7.1 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - not counted
     - r12_release_1_1.rst
   * - 25
     - 207b060
     - GDS, whole sign-off run (``make signoff``)
     - +31.6 (sign-off, extracted)
     - 0
     - +7.4 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 15,366 (91,064 cells)
     - r12_release_1_1.rst
   * - 26
     - 8c91e9f (the build of run 25)
     - release run (``signoff run --release``)
     - +31.6 (sign-off, extracted)
     - 0
     - +7.4 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS, 29 checks
     - 15,366 (91,064 cells)
     - r12_release_1_1.rst
   * - 27
     - eco stage of bb299ae without the logic-first pick, on run 25's routes
     - final stage, sign-off power
     - +30.0 (flow's timer, extracted)
     - 0
     - +7.1 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 28
     - eco stage of bb299ae on run 25's routes
     - final stage, sign-off slack, electrical and power
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0 router markers; decks not run
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 29
     - eco stage of bb299ae with floors of 60 and 30 ps, on run 25's routes
     - final stage, sign-off power
     - +30.0 (flow's timer, extracted)
     - 0
     - +7.2 at FF (flow's timer, extracted)
     - 0
     - 0 router markers; decks not run
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 30
     - bb299ae
     - GDS, whole sign-off run (``make signoff``)
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 31
     - 5e7ac14 (the build of run 30)
     - release run (``signoff run --release``)
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS, 29 checks
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 32
     - eco stage of e85b77e on run 25's routes
     - final stage, sign-off slack and power
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0 router markers; decks not run
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 33
     - e85b77e
     - GDS, whole sign-off run (``make signoff``)
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 34
     - 40135b1 (the build of run 33)
     - release run (``signoff run --release``)
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS, 29 checks
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 35
     - b768fe6
     - GDS, whole sign-off run (``make signoff``), repeat of run 33
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 36
     - b768fe6 (the build of run 35)
     - release run (``signoff run --release``)
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS, 29 checks
     - 15,366 (91,064 cells)
     - r13_power_take_back.rst
   * - 37
     - 087260a (the ECO's bench on release 1.1's RTL)
     - bench in the simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r14_eco1.rst
   * - 38
     - working copy before 087260a (new flops at the chain hops)
     - ECO patched, routed and extracted
     - +20.3 (flow's timer, extracted)
     - 0
     - +11.4 at FF (flow's timer)
     - 0
     - 0 router markers
     - n/a
     - r14_eco1.rst
   * - 39
     - working copy before 087260a (local leaves, group hops, recovery)
     - ECO sign-off, stopped after the bench checks
     - +25.6 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - design failed: 14 bench runs, at most 12
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 40
     - 087260a (the build of run 39, cases folded into twelve runs)
     - ECO sign-off (``signoff run signoff/fsync_eco1.toml``)
     - +25.6 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; 31 passed, record failed (no row yet)
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 41
     - f4b2bee
     - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout: release 1.1
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS fsync, 28 checks; the ECO part stopped in synthesis (make rule)
     - 15,366 (91,064 cells)
     - r14_eco1.rst
   * - 42
     - 4381fb4 (on run 41's build)
     - ``make eco1-signoff SIGNOFF_FLAGS=--record``: ECO 1
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS fsync_eco1, 31 checks
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 43
     - c02a8bf (on run 42's build)
     - ECO release run, stopped after coverage (the bench was to change)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; lock, design, bench, grid, macros and coverage passed
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 44
     - working copies of ad0a2a8 and 7941bf3
     - ECO bench in Verilator, then sign-off design, bench and faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; bench 18 of 18, faults 4 of 4
     - n/a
     - r14_eco1.rst
   * - 45
     - 5f25d19
     - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout: release 1.1, then ECO 1
     - +25.7 (sign-off, extracted), both
     - 0
     - +9.8 (sign-off, extracted), both
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS fsync, 28 checks, and fsync_eco1, 31 checks; every own check passed
     - 15,366 (91,064 cells); ECO 1 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 46
     - 5f25d19 (on run 45's build)
     - ``signoff run signoff/fsync_eco1.toml --release``
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; SIGNOFF PASS fsync_eco1, 32 checks, nothing open
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 47
     - 5f25d19 (on run 45's build)
     - ``signoff run signoff/fsync.toml --release``
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; SIGNOFF PASS fsync, 29 checks, nothing open
     - 15,366 (91,064 cells)
     - r14_eco1.rst
   * - 48
     - e8f8384 (on run 45's build)
     - ``signoff run signoff/fsync_eco1.toml --release``, after the bench part and fault for E14
     - +25.7 (sign-off, extracted)
     - 0
     - +9.8 (sign-off, extracted)
     - 0
     - 0; SIGNOFF PASS fsync_eco1, 32 checks, faults 5 of 5, nothing open
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 49
     - e8f8384 (on run 45's build)
     - ``signoff run signoff/fsync_eco1.toml --only drc --seed N``, N = 2 to 7: six more draws of DRC windows on release 1.2's layout
     - n/a
     - n/a
     - n/a
     - n/a
     - 0; each draw of 124 windows passed
     - 15,419 (91,360 cells)
     - r14_eco1.rst
   * - 50
     - ad1d28f
     - ``make eco2-cases-1.2``: the four cases of ECO 2 on release 1.2's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; every case fails (6, 11, 11 and 4 errors)
     - n/a
     - r15_release_1_3.rst
   * - 51
     - working copy before ad1d28f
     - first layout of release 1.3 to the final stage (flow's timer)
     - +11.5 after placement, +30.0 after the eco stage
     - 0
     - +13.9 (FF)
     - 0
     - n/a
     - n/a
     - r15_release_1_3.rst
   * - 52
     - working copy before 5078793
     - ``make signoff``: release 1.3 before the fixes of gatesim and of the review
     - +30.9 (sign-off, extracted)
     - 0
     - +11.9 (sign-off, FF)
     - 0
     - 0; SIGNOFF FAIL: gatesim (power-up state kept by the ring reset), faults 2 of 5, record; 27 passed
     - 16,554 (98,305 cells)
     - r15_release_1_3.rst
   * - 53
     - 0310378
     - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout: release 1.3
     - +30.3 (sign-off, extracted)
     - 0
     - +11.5 func, +4.3 scan (sign-off, FF)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS fsync_eco2, 29 checks; every own check passed
     - 16,652 (99,612 cells)
     - r15_release_1_3.rst
   * - 54
     - b64ab59 (on run 53's build)
     - ``signoff run signoff/fsync_eco2.toml --release``
     - +30.3 (sign-off, extracted)
     - 0
     - +11.5 func, +4.3 scan (sign-off, FF)
     - 0
     - 0; SIGNOFF PASS fsync_eco2, 30 checks, nothing open
     - 16,652 (99,612 cells)
     - r15_release_1_3.rst
   * - 55
     - 9151954
     - ``make eco3-cases-1.3``, ``make check-test-mode-1.3``: the new tests on release 1.3's RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; every run fails (4, 21 and 6 errors; an assertion in shift)
     - n/a
     - r16_release_1_4.rst
   * - 56
     - working copy before 4b5f9c2
     - first layout of release 1.4 to the final stage (flow's timer)
     - +17.0 after placement, +30.0 after the eco stage
     - 0
     - +9.7 (FF)
     - 0
     - 0; ``make check-schedule`` FAIL, a peak-list register 18.3 ps from plan
     - n/a
     - r16_release_1_4.rst
   * - 57
     - working copy before 4b5f9c2 (on run 56's routes)
     - eco stage with the trim of bare late leaves
     - +30.0
     - 0
     - +9.7 (FF)
     - 0
     - 0; worst scheduled sink 13.2 ps
     - n/a
     - r16_release_1_4.rst
   * - 58
     - working copy before 4b5f9c2 (on run 57's build)
     - ``signoff run``, stopped for the review's RTL fixes
     - n/a
     - n/a
     - n/a
     - 0
     - n/a; lock to power passed, no verdict
     - n/a
     - r16_release_1_4.rst
   * - 59
     - working copy before 82e2085
     - second layout of release 1.4, with the review's fixes
     - +31.9 after placement, +30.0 after the eco stage
     - 0
     - +11.0 (FF)
     - 0
     - 0; sample inputs 237.7 ps at SS (flow's timer)
     - n/a
     - r16_release_1_4.rst
   * - 60
     - working copy before 82e2085 (on run 59's routes)
     - eco stage with the walk to the registers of the sample inputs
     - +30.0
     - 0
     - +11.0 func, +8.9 scan (FF)
     - 0
     - 0; sample inputs 284.0 ps at SS (flow's timer)
     - n/a
     - r16_release_1_4.rst
   * - 61
     - 82e2085
     - ``make signoff SIGNOFF_FLAGS=--record``, clean checkout: release 1.4
     - +31.9 (sign-off, extracted)
     - 0
     - +13.5 func, +11.4 scan (sign-off, FF)
     - 0
     - 0; DRC and LVS pass; SIGNOFF FAIL fsync_eco3: gatesim (an estimate before the power-up reset acted), 28 passed; every own check passed
     - 16,633 (99,486 cells)
     - r16_release_1_4.rst
   * - 62
     - 8b42f1f (on run 61's build)
     - ``make signoff SIGNOFF_FLAGS=--record`` with the bench patch
     - +31.9 (sign-off, extracted)
     - 0
     - +13.5 func, +11.4 scan (sign-off, FF)
     - 0
     - 0; DRC and LVS pass; SIGNOFF PASS fsync_eco3, 29 checks, faults 9 of 9; every own check passed
     - 16,633 (99,486 cells)
     - r16_release_1_4.rst
   * - 63
     - 4c61f4a (on run 61's build)
     - ``signoff run signoff/fsync_eco3.toml --release``
     - +31.9 (sign-off, extracted)
     - 0
     - +13.5 func, +11.4 scan (sign-off, FF)
     - 0
     - 0; SIGNOFF PASS fsync_eco3, 30 checks, nothing open
     - 16,633 (99,486 cells)
     - r16_release_1_4.rst
