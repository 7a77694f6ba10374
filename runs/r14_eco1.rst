Release 1.2: ECO 1 on release 1.1's database
=============================================

ECO 1 makes a flywheel estimate carry the magnitude of the channel's last
declared pair that gave an estimate, where release 1.1 sends 0
(``doc/specification.rst``, ECO 1). Release 1.1's RTL, scripts, constraints
and database stay as they are. ``make eco1`` patches a copy of the sources
in ``build/eco1/``, synthesises it with the release's script, and runs the
database script of ``eco/1_flywheel_magnitude/`` on release 1.1's final
database. Runs 37 to 40 were made in one build folder, each stage run
again from the one that changed.

Bench on release 1.1 (run 37)
-----------------------------

The ECO's two scenarios follow two released cases in their runs, so the
bench keeps its twelve runs, the most that the sign-off command allows: the
magnitude scenario (design review E2) runs after ``lists``, and the
straight-lock scenario (E1) after ``lost``. Each part starts at its case's
old end, stops the core, writes the registers it needs and plays its
scenario; the released part of each case is generated exactly as before,
and ``make_cases_patch.sh`` checks that every released case's lines stay a
prefix of the new ones and differ at most in the magnitude bits of a
flywheel estimate. The first attempt had the two scenarios as runs of their
own, and run 39's sign-off failed it with ``fail bench/runs: 14 runs (at
most 12)``.

The ECO's bench was run in Verilator on release 1.1's unpatched RTL. The
two cases that carry the scenarios fail after their parts start, and the
released cases whose flywheel estimates now carry a magnitude fail too;
every error is a flywheel estimate with magnitude 0. The other seven
cases, and the released ``lists`` and ``lost``, pass on it.

=========  ====================  =================================================
Case       Release 1.1's RTL     Cause
=========  ====================  =================================================
lists      BENCH FAIL, 8 errors  the magnitude part: flywheel estimates with 0
lost       BENCH FAIL, 4 errors  the straight-lock part: flywheel estimates with 0
workload   BENCH FAIL, 3 errors  flywheel estimates with 0
adjacent   BENCH FAIL, 4 errors  flywheel estimates with 0
drift      BENCH FAIL, 8 errors  flywheel estimates with 0
long_run   BENCH FAIL, 4 errors  flywheel estimates with 0
=========  ====================  =================================================

The wrong versions of design review E1 and E2 fail it as well: one register
shared by the channels fails ``lists`` with 7 errors and ``lost`` with 2,
a write on every declared pair fails ``lists`` with 3 (channel 0's ignored
out-of-window pair and channel 2's pair ignored in flywheel), and a register
written only for pairs in window fails ``lost`` with 4 (magnitude 9,341
where 5,278 is expected). The first two are the faults of
``signoff/fsync_eco1.toml``. On the patched RTL every run passes, in
23 s together, and the long run in 29 s.

The flops at the hops (run 38)
------------------------------

The first database script put each new flop between two flops of a core
chain on one ungated leaf, at most four to a hop, and let the reach of the
hops grow until the chains had room. Only five core chains pass within
60 um of the estimator, so many flops landed 40 to 60 um from their logic,
in the stamp store and the core configuration. Their data wires ran back to
the estimator through dense logic, and their coupling and the new loads
took the worst setup slack at SS from +30.0 ps to +20.3 ps in the flow's
timer on the extracted wires, 9.7 ps off, outside the window of 5 ps::

    func ss setup 20.26     (release 1.1: 30.01)
    u_stamp_store.stamp_value[142]$_DFFE_PP_/D  ...  20.26 (MET)
    4  9.92  59.78 1104.63 v _127051_/Y (INVx1_ASAP7_75t_R)   (release: 8.54 fF, 52.75 ps)

Local leaves and group hops (run 39)
------------------------------------

The flops now sit between their logic and the nearest ungated leaf of the
core clock with room, four to a leaf, so their data wires stay short. The
flops of one leaf join one core chain at the hop nearest them whose first
flop is clocked at most 3 ps before the leaf and whose second at most 3 ps
after it, the stitch's own rule, so no lockup latch is needed. A hop that
would run over 10 um from a register's output starts at a buffer beside it,
so the long scan wires load no functional output. New loads on a register
output with under 150 ps of setup slack stand behind a buffer beside its
nearest released pin. That left four released paths up to 13 ps slower,
through the state registers' new tap loads, the leaves' new sinks and
coupling, and the recovery stage gave four registers on them their LVT
twins, with no wire moved::

    flow: before recovery: worst setup 21.51 ps at ss, worst hold 9.48 ps at ff
    flow: round 1: worst setup 21.51 ps, 2 cells to a faster flavour
    flow: after recovery: worst setup 28.05 ps at ss
    flow: 4 cells took a faster flavour, 0 were refused

The patch stage added 318 cells (72 flops, 198 cone gates, 21 tap buffers,
25 scan buffers and 2 hold pads), swept 22 gates and removed 425 fill and
decap cells; 472 nets were routed again, with no violation left after six
iterations of the router.

Sign-off of the ECO (runs 39 and 40)
------------------------------------

Run 39 was the sign-off command on that build. It passed every check that
it reached but ``design``, which failed the two new runs (``fail
bench/runs: 14 runs (at most 12)``), and it was stopped once the cases had
been folded into twelve runs, since its later bench checks no longer read
the cases it started with. Run 40 repeated it on the same layout with the
folded cases: 31 checks passed, and only ``record`` failed, because
``runs/signoff.csv`` had no row for ``fsync_eco1`` yet::

    PASS  frozen       7 of 7 items passed, 747 s
    PASS  slack        36 of 36 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 3700 s
    PASS  mutants      2 of 2 items passed, 3791 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 202 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for fsync_eco1: run once with --record, and commit it

==============================================  ====================  ====================
Figure (sign-off)                               Release 1.1 (run 33)  ECO 1 (run 40)
==============================================  ====================  ====================
Worst setup, functional mode, SS                +25.7 ps              +25.6 ps
Worst setup, scan mode, SS                      +1,097 ps             +1,095 ps
Worst hold, both modes, FF                      +9.8 ps               +9.8 ps
Placed cells                                    91,064                91,360
Cell area                                       15,366 um2            15,419 um2
Cells moved, added, removed, resized            n/a                   0, 318, 22, 4
Nets routed again                               n/a                   570
Standard-cell power at TT (estimate)            50.05 mW              50.19 mW (+0.28%)
Power in all at TT (estimate)                   150.33 mW             150.47 mW
Clock skew (sign-off)                           42.8 ps (run 35)      43.0 ps
Router markers, DRC beyond the stock rules      0, 0                  0, 0
Lines, branches covered                         100%, 99.5%           100%, 99.5%
Mutants killed, in control                      100%, 95%             100%, 95%
==============================================  ====================  ====================

The flow's own timer on the same extracted wires (``make eco1-timing``):

===========================  =============  ==========
Flow's timer                 Release 1.1    ECO 1
===========================  =============  ==========
func setup at SS             +30.01 ps      +28.05 ps
func hold at FF              +11.36 ps      +9.48 ps
shift setup at SS            +1,056.36 ps   +1,056.17 ps
shift hold at FF             +5.64 ps       +5.70 ps
===========================  =============  ==========

Scan chains before and after, from the chain lists of the two layouts:

==========================  ======  ======
Chain                       1.1     1.2
==========================  ======  ======
0, 10, 11 (core)            1,434   1,434
1, 12 to 15 (core)          1,433   1,433
2, 3, 4, 6, 7, 9 (core)     1,433   1,445
5 (ring)                    1,018   1,018
8 (time)                    71      71
==========================  ======  ======

The longest core chain grows from 1,434 to 1,445 flops, 0.77%.

Routing in a stage of its own, and the clean checkout (runs 41 and 42)
----------------------------------------------------------------------

Commit 7e42524 split the patch stage: it now ends on the placed patch, the
equivalence check proves that netlist equal to the patched RTL before any
wire is drawn, and a route stage marks the touched nets for the incremental
route by joining one pin of each again, routes them and fills the rows. The
route drew the same 472 nets, and the recovery then gave five cells a
faster flavour (28.84 ps in the flow's timer)::

    equivalence: PASS, build/eco1/flow/patch/fsync.v equals the RTL
    flow: 472 nets to route
    flow: after recovery: worst setup 28.84 ps at ss
    flow: 5 cells took a faster flavour, 0 were refused

The ECO's own checks on that layout found one more fault: the floorplan
check holds the core chains within one flop of each other, and the ECO's
chains span 1,433 to 1,445 flops by design (design review E3). The check
now takes the spread as a setting, one flop unless set, and the ECO's own
checks give it twelve (commit f4b2bee).

Run 41, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout of f4b2bee, rebuilt release 1.1 and ended with ``SIGNOFF PASS
fsync: 28 passed``, every own check passing and ``runs/signoff.csv``
unchanged. It then stopped in the copy's synthesis: the equivalence rule
gave its RTL list as a target-specific variable, which reached its
prerequisites too, so the synthesis read every file under a doubled
prefix::

    ERROR: [SV-001] cannot read .../build/eco1/build/eco1/rtl/clock_gate.sv

Commit 4381fb4 passes the list in the check's own command. Run 42, ``make
eco1-signoff SIGNOFF_FLAGS=--record THREADS=8`` at 4381fb4 on run 41's
build, built the ECO and signed it off::

    SIGNOFF PASS fsync_eco1: 31 passed; not applicable: antenna, levels, record
    check-scan-final: PASS
    PASS  ss  18675 registers, mean 317.0 ps, insertion 299.2 to 335.4 ps (limit 350), skew 36.3 ps (limit 80)
    PASS  hold  1992 hold buffers, 161.1 of 15419.0 um2 standard-cell area, 1.04% (limit under 10%)
    PASS  slvt  5395 of 91360 cells, 5.91% (limit 32%)
    check_floorplan: all checks passed on build/eco1/flow/final/fsync.def
    check-confined-broken: PASS, the check rejects the copy and names g_row[0].u_accum.busy[0]
    eco1 own checks: 7 release checks, the reset check on the patched RTL, the floorplan check and the confinement check passed
    standard cells           91360    29.806    20.293    0.091   50.190

=======================================  ====================  ====================
Figure                                   Release 1.1 (run 41)  ECO 1 (run 42)
=======================================  ====================  ====================
Worst setup, functional mode, SS         +25.7 ps              +25.7 ps
Worst setup, scan mode, SS               +1,097 ps             +1,095 ps
Worst hold, both modes, FF               +9.8 ps               +9.8 ps
Cells moved, rerouted nets               n/a                   0, 572
Insertion at SS, skew SS/FF              299.0 to 332.5 ps,    299.2 to 335.4 ps,
                                         33.5/22.7 ps (run 33) 36.3/24.8 ps
Worst scheduled sink                     12.3 ps (run 33)      12.5 ps
Hold buffers, SLVT share                 1.05%, 5.90%          1.04%, 5.91%
Standard-cell power at TT (estimate)     50.05 mW              50.19 mW (+0.28%)
=======================================  ====================  ====================

The release runs of both configurations were not made on this build; runs 45
to 47 made them on a new one (below). The figures that rest on the SRAMs'
typical-only views (timing through them, power and IR drop) are estimates.

Two more wrong versions (runs 43 and 44)
----------------------------------------

Run 43 was the release run of ``fsync_eco1`` (``signoff run
signoff/fsync_eco1.toml --release``) at c02a8bf on run 42's build. It was
stopped after ten minutes, with lock, design, bench, grid, macros and
coverage passed, because two covers of the design review were still open
and closing them changes the ECO's bench and faults, which the release run
must judge as they land. It counts for nothing.

The open covers were E10 (no fault kept pilot B's magnitude) and E12 (no
case changed THR_LOCK or PILOT_SEL while a channel coasts). The bench
compares every estimate word with the model, and pilot B's candidate
magnitude differs from pilot A's even at equal levels, so a register that
keeps pilot B's magnitude already fails the existing parts. E12 needed a
new scenario. It is a third part of the ``lists`` run, ``coast_config``:
channels 0 and 1 lock on two frames (CHECK_COUNT 2, FLYWHEEL_COUNT 3) and
then miss three frames. About 250 samples after the first miss, THR_LOCK
goes from 0x0400 to 0x1000, above both kept magnitudes (4,297 and 10,907),
and channel 1's PILOT_SEL moves it to pair 13. The generator checks that
two flywheel estimates of each channel follow the write and that all three
carry the magnitude of the lock's pair.

Run 44 ran the new part in Verilator (the bench of the patched copy, with
the RTL named in the first column) and then the sign-off command's design,
bench and faults checks on a scratch copy of ad0a2a8, four threads, where
the lock was not compared:

=======================================  ======================================
RTL                                      Bench run ``lists``
=======================================  ======================================
ECO 1                                    BENCH PASS, 14 flywheel estimates
                                         matched, 14 with a magnitude
release 1.1                              BENCH FAIL, 14 errors (8 before the
                                         new part), every one a flywheel
                                         magnitude of 0
ECO 1 keeping pilot B's magnitude        BENCH FAIL, 14 errors; ``lost`` 4
ECO 1 sending it only above THR_LOCK     BENCH FAIL, 4 errors, all in
                                         ``coast_config`` after the write
=======================================  ======================================

::

    ERROR ... channel 0 estimate 29 is 39d06bfc0000 (ch 0 state 3 bin 4 delay -12 start 6911 mag 0),
              expected 39d06bfc10c9 (ch 0 state 3 bin 4 delay -12 start 6911 mag 4297)
    PASS  bench        18 of 18 items passed, 54 s
    PASS  faults       4 of 4 items passed, 175 s

The two versions are now faults ``pilot_b`` and ``threshold_retest`` of
``signoff/fsync_eco1.toml`` (commit ad0a2a8). The threshold fault passes
every other run, so the new part is what catches it. The interface now
also settles review rows E14, E16 and E17 (commit 3a0ec50).

Review row E15 asked for a latency bound on flywheel estimates, which the
bench did not time. Measured from the acceptance of sample *N* of the
evaluation that found the miss, the 37 flywheel estimates of the ECO's
runs left 104 to 129 cycles later, against about 141 by the latency budget
(a held write, the wait for the slot, its segments and the pipeline). The
interface now gives them the limit of 400 cycles of a declared pair, under
the same condition of regular samples, and the bench judges the 35 whose
samples arrive so (two in ``drift`` do not). A copy of the bench with a
limit of 110 cycles fails ``workload`` with a flywheel estimate at 123
cycles (commit 7941bf3). With every patch of 7941bf3 on a scratch copy,
the sign-off command's bench and faults checks passed again::

    BENCH largest flywheel estimate latency 129 cycles after sample N
    PASS  bench        18 of 18 items passed, 53 s
    PASS  faults       4 of 4 items passed, 126 s
    figures: bench_sample_rate_msps=275.03 bench_est_latency_cycles=203

Clean checkout and the release runs (runs 45 to 47)
---------------------------------------------------

The bench, cases and faults changed after run 42 (commits ad0a2a8 to
7941bf3), so the ECO was built and signed off again from a clean checkout
before the release runs. A first start of ``make signoff`` at 3a0ec50 was
cut off when the build host stopped, and its build was lost with it. Run
45 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout of 5f25d19. It rebuilt release 1.1, built ECO 1 on its final
database and took 64 minutes. Every own check passed on both layouts, each
check rejected its bad input, and ``runs/signoff.csv`` was written again
with the same values::

    SIGNOFF PASS fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 12 passed
    PASS  faults       4 of 4 items passed, 93 s
    SIGNOFF PASS fsync_eco1: 31 passed; not applicable: antenna, levels, record
    confined: PASS, the change is confined to u_estimator.est_data[0..17] and the new registers ...
    SCAN 16 chains, longest 1445 flops, 1701 shift cycles of 5.0 ns
    standard cells           91360    29.806    20.293    0.091   50.190

Runs 46 and 47 are the release runs on that build, one after the other, on
8 threads: ``signoff run signoff/fsync_eco1.toml --release`` (25 minutes)
and ``signoff run signoff/fsync.toml --release`` (27 minutes). Both
compared the lock and passed with nothing open::

    PASS  frozen       7 of 7 items passed, 297 s
            note: placement: frozen.except allows 22 changes
            note: clock_tree: frozen.except allows 72 changes
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 94 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsync_eco1: 32 passed; not applicable: antenna, levels
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the bench alone binds the mutant score. It caught 29 of 30
mutants in both configurations (96.7%, at least 85) and 19 of 20 in
control (95%, at least 70). The survivor outside control holds the history
tile's wrap flag at 0, which only the long run past the sample index wrap
reaches (``make long-run`` catches it, as in release 1.1). The control
survivor is the one argued equivalent in ``tests/README.rst``.

Every figure of runs 45 to 47 equals that of runs 41 and 42:

=======================================  ====================  ====================
Figure                                   Release 1.1 (run 45)  ECO 1 (run 45)
=======================================  ====================  ====================
Worst setup, functional mode, SS         +25.7 ps              +25.7 ps
Worst hold, both modes, FF               +9.8 ps               +9.8 ps
Cells, standard-cell area                91,064, 15,366 um2    91,360, 15,419 um2
Cells moved, rerouted nets               n/a                   0, 572
Insertion at SS, skew SS/FF              299.0 to 332.5 ps,    299.2 to 335.4 ps,
                                         33.5/22.7 ps          36.3/24.8 ps
Worst scheduled sink                     12.3 ps               12.5 ps
Hold buffers, SLVT share                 1.05%, 5.90%          1.04%, 5.91%
Longest core chain                       1,434 flops           1,445 flops (+0.77%)
Standard-cell power at TT (estimate)     50.05 mW              50.19 mW (+0.28%)
Throughput, estimate latency             275.03 MS/s, 203      275.03 MS/s, 203
=======================================  ====================  ====================

The DRC deck ran on 124 of the die's 620 windows in each configuration, as
the sign-off command draws them. Timing through the SRAMs, power and IR
drop rest on the SRAMs' typical-only views and are estimates.

The check rule's cover after the release (run 48)
-------------------------------------------------

Design review E14 settled the text of the check rule (lock when the hits
are at least CHECK_COUNT), but no case lowered CHECK_COUNT while a channel
was in check, so a rule that locks only when the hits equal the count
passed the bench. A fourth ECO part, ``check_lower``, now follows
``straight_lock`` in the run ``lost`` (commit e8f8384, after release 1.2).
It restarts with CHECK_COUNT 4 and FLYWHEEL_COUNT 3, plays four frames on
channel 0 and three on channel 1, and lowers CHECK_COUNT to 1 after
channel 0's second pair and channel 1's first. The next pair of each
channel then locks it, so the states run check, check, lock, lock and
check, lock, lock. The fault ``check_equal`` (``==`` in place of ``>=``)
is planted in ``signoff/fsync_eco1.toml``.

The sign-off command's design, bench and faults checks ran on scratch
copies of the working tree, four threads, with and without the new part.
Without it, the fault passed the bench::

    FAIL  faults       4 of 5 items passed, 97 s
    check_equal fail no item of bench went from pass to fail

With it, every fault was caught::

    PASS  faults       5 of 5 items passed, 92 s
    check_equal caught by bench:run/test=lost: BENCH FAIL lost: 5 errors, after: BENCH ERROR
      109103.6 ns: edge 120027: channel 0 estimate 9 is 14145f7c1bdf (ch 0 state 1 bin 2 ...),
      expected 24145f7c1bdf (ch 0 state 2 bin 2 ...)

The layout does not change, so run 48 is ``signoff run
signoff/fsync_eco1.toml --release`` at e8f8384 on run 45's build, after
``make eco1-copy`` had applied the new patches to the copy (25 minutes, 8
threads)::

    PASS  gatesim      24 of 24 items passed, 1148 s
    PASS  faults       5 of 5 items passed, 137 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsync_eco1: 32 passed; not applicable: antenna, levels

Its figures equal run 46's: throughput 275.03 MS/s, latency 203 cycles,
29 of 30 mutants by the bench alone and 19 of 20 in control, setup
+25.7 ps and hold +9.8 ps. ``make signoff`` from a clean checkout was not
run again at e8f8384, since only the bench's patches and the faults
changed.

More DRC windows on release 1.2's layout (run 49)
-------------------------------------------------

The DRC deck runs on 124 of the die's 620 windows of 10 um, which the
sign-off command draws, and ``--seed`` draws others. Run 49 is six more
draws on release 1.2's layout, ``signoff run signoff/fsync_eco1.toml
--only drc --seed N`` for N = 2 to 7 at e8f8384 on run 45's build, each in
its own output folder, up to three side by side. Every draw passed::

    seed 2  PASS  drc  3 of 3 items passed, 703 s   93892 stock markers in 14 rules
    seed 3  PASS  drc  3 of 3 items passed, 626 s   94081 stock markers in 15 rules
    seed 4  PASS  drc  3 of 3 items passed, 647 s   94222 stock markers in 13 rules
    seed 5  PASS  drc  3 of 3 items passed, 820 s   92413 stock markers in 14 rules
    seed 6  PASS  drc  3 of 3 items passed, 817 s   92744 stock markers in 14 rules
    seed 7  PASS  drc  3 of 3 items passed, 829 s   91844 stock markers in 14 rules

The markers of the rules that stock blocks break too are not judged. How
many windows the seven draws share was not counted, so the windows that no
draw reached are not known. Release 1.1's layout got no extra draws.
