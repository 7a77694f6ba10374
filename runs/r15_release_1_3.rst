Release 1.3: stamps and transfers across resets
===============================================

Release 1.2 broke four rules of the interface. Each has a bench case that
fails on release 1.2's RTL, and ECO 2 (``eco/2_resets_and_stamps/``) mends
all four. The mends replace about 3,600 registers of the stamp store by
about 5,400, far more than a patch of a routed database carries, so release
1.3 is a new layout. The bench and the released cases are locked, so the
sources stay patches: ``make eco2-copy`` applies ECO 1's patches and ECO
2's to a copy in ``build/eco2/``, and the release flow, unchanged but for
the frozen core size that ``FLOW_CORE_UM`` now passes, lays the copy out in
``build/eco2/flow/``. ECO 1's database scripts are not run any more; they
build release 1.2 at commit faaaf85.

The failing cases (run 50)
--------------------------

``make eco2-cases-1.2`` builds the bench with assertions on and runs the
four cases on release 1.2's RTL (ECO 1's patch alone). Run at commit
ad1d28f, every case failed, for the reason it was written for:

============== ====== =========================================================
Case           Errors First lines
============== ====== =========================================================
late_stamp     6      ``stamp of channel 0 is the value of 12807.9 ns, beat 263
                      entered at 11565.7 ns (allowed 46.4 ns before 11565.7 ns)``
reset_template 11     ``read of 008 gave 0017, expected 0013 under mask ffff``,
                      then the old word's estimate (``mag 7208``, expected 8021)
reset_status   11     ``read of 008 gave aa13, expected 0000 under mask ff13``,
                      ``read of 020 gave 000f, expected 0000``
reset_both     4      ``channel 0: 2 expected estimates never came``
============== ====== =========================================================

Causes, as read in the RTL:

* Stamps. Each sample carried a 5-bit pointer into a table of the last 32
  snapshots (1.28 us), which became a value only at declaration. Every
  stamp of ``late_stamp`` is 1.24 us to 5.1 us too new.
* Status over a core reset. The reset dropped ``sts_req``, and from the next
  edge the core loaded its payload again with the reset state while the
  ring's synchroniser could still show the request for two ring cycles. For
  the rest of the reset the request stayed low, so STATUS showed the old
  values unless that race had carried the reset state over.
* A template write pending over a core reset. When the race did carry the
  reset state, its configuration-loaded bit of 0 made the ring resend the
  configuration inside the reset. The template packet then waited behind
  it, and the core applied ``run`` = 1 first and refused the word.
* A template write pending over both resets. The ring reset returned the
  transfer to FREE and cleared ``template_pending`` while the core, in
  reset, had not taken the payload, and it cleared TMPL_LOST too.

The mends (specification, Stamps and Unit boundaries): each beat stores
its snapshot in place *n* mod 16 of its channel, a pilot A candidate takes
its stamp into its list entry, and the stamp moves with the entry; the core
loads no status payload in reset and for 64 cycles after it; the ring
follows the core's reset level, shows the core's reset state, takes no
status and starts no configuration transfer meanwhile; and the ring reset
keeps a template transfer that waits for a core in reset.

The first layout (run 51)
-------------------------

The first layout of the copy, in the working copy before any of it was
committed, stopped at the floorplan: the stage sized the core for 54% of
the larger scan netlist (308.448 x 192.780 um), which breaks the outline
frozen with the RTL. ``FLOW_CORE_UM`` now gives the stage the frozen core,
303.264 x 189.540 um, and the utilisation rises to 55.84%, within the
floorplan check's 54% +/- 2. With it the unchanged flow closed at the
first try:

======================================  ===========  ======
Flow's timer, SS unless named           Release 1.1  Run 51
======================================  ===========  ======
setup after placement (ps)              +42.6        +11.5
setup after the eco stage (ps)          +30.0        +30.0
hold after the eco stage, FF (ps)       +9.8         +13.9
shift hold after the eco stage, FF (ps) +5.6         +7.0
core scan chains (flops)                1,433-1,434  1,560
======================================  ===========  ======

Release 1.1's column comes from its layout as rebuilt in the same session,
which ECO 1 patched into release 1.2. The eco stage takes swaps back until
setup keeps 30 ps, so both end there. The worst path after placement runs
from the template bank to a row-0 product register, the path that the
early template clock serves; placement times it with ideal clocks, and the
built tree recovered it.

The first sign-off (run 52)
---------------------------

``make signoff`` in the working copy ended with 27 checks passed and
three failed:

* gatesim: ``synth/test=workload`` and ``synth/test=templates`` failed
  from random start 1, ``read of 008 gave 0013, expected 0000`` at 273 ns.
  Both resets are low from the start, and the bench releases the ring pin
  first. The ring reset kept a WAIT_ACK state left from power-up, because
  the core was in reset, and its payload happened to be a configuration
  with ``run`` = 1, which the core took on its release. The kept state now
  needs the request high and the payload's template bit set, so power-up
  can at worst send one template write, into a memory that is undefined
  until the templates are loaded (design review F6). Forty random starts
  of run ``lists`` in the simulator with the fix passed; without it start
  6 failed with STATUS 0x0018.
* faults: ``status_kept`` and ``config_first`` were not caught, because
  ``make eco2-cases`` renewed the copy in the fault's own copy of the
  project and so removed the planted line. The target now makes the copy
  only when it is missing; a rerun of the faults check caught all five.
* record: ``runs/signoff.csv`` had no rows for ``fsync_eco2`` yet.

The twelve own checks passed on that layout. A review of the change
(design review F1 to F5) then found that STAMP words 1 to 3 kept the copy
from before a core reset; the copy is now cleared while the ring sees the
core in reset, and ``reset_status`` reads them.

Pins
----

In run 52, 209 of the 226 signal pins stood elsewhere than in release 1.1,
by up to 51 um, and their order had changed on every edge: the pins stage
places the pins anew for each netlist. A chip would then have to route
both instances again. The pins stage now takes each pin's layer, centre
and size from ``flow/pin_table.csv``, which ``scripts/pin_table.py`` wrote
from release 1.1's final DEF (release 1.2 kept those pins), and
``make check-pins`` compares the final DEF with the table. With the pins
where release 1.1 has them, setup after placement came out at +24.6 ps at
SS (run 53), against +11.5 ps with the pins of run 51.

Two clean-checkout runs of ``make signoff`` were stopped in the clock tree
stage before this run: one at ad1d28f for the review's fix of the stamp
copy, and one at 5078793 for the pins. They gave no figure.

The clean run (run 53)
----------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of
0310378 took 76 minutes and ended::

    PASS  gatesim      24 of 24 items passed
    PASS  faults       5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsync_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The twelve release checks passed on the new layout and each rejected its
bad input, the four cases passed on release 1.3 and each failed on release
1.2 (``reset_status`` now with 17 errors, its STAMP reads included), and
``check-pins`` found all 226 pins where release 1.1 has them.

==========================================  ===================  ===================
Figure                                      Release 1.2 (run 45) Release 1.3 (run 53)
==========================================  ===================  ===================
setup, func, SS (ps)                        +25.7                +30.3
hold, FF, func / scan (ps)                  +9.8 / +9.8          +11.5 / +4.3
insertion at SS (ps)                        299.2 to 335.4       304.4 to 343.4
skew at SS / FF (ps)                        36.3 / 24.8          39.0 / 25.7
worst scheduled sink (ps)                   12.5                 8.4
hold buffers, SLVT share                    1.04%, 5.91%         1.05%, 4.74%
placed cells (standard-cell area, um2)      91,360 (15,419)      99,612 (16,652)
standard-cell power at TT (mW, estimate)    50.19                51.17
static IR drop, worst rail                  1.08%                1.57%
core scan chains (flops)                    1,433 to 1,445       1,560
sample inputs, func setup at SS (ps)        276.2                221.5
mutants, control mutants                    30/30, 19/20         30/30, 19/20
coverage, lines / branches                  100% / 99.5%         100% / 99.7%
==========================================  ===================  ===================

The scan-mode hold of +4.3 ps is ``scan_in[14]`` into the first flop of
its chain at FF; the eco stage reports the sample inputs' shift hold before
it takes back their faster hold buffers, and sign-off read every endpoint
at or above 0. The worst IR drop sits at 201 um, 105 um on VSS, among
clock and skew buffers in the middle of the die. Not checked: DRC
beyond the 124 drawn windows, and the gate-level runs of the four cases,
which the extra bench does not get.

The release run (run 54)
------------------------

``signoff run signoff/fsync_eco2.toml --release`` at b64ab59, on run 53's
build (the commits after 0310378 change records and documents only), ended
with ``SIGNOFF PASS fsync_eco2: 30 passed``, nothing open, and the record
check holding every figure to run 53's rows. At a release the mutant check
counts the design's own twelve runs alone: 29 of 30 and 19 of 20. The
survivors are the history tile's wrapped flag held at 0, which only the long
run catches, as in release 1.2, and the peak lists' loop bound of
``tests/README.rst``.

