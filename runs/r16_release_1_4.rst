Release 1.4: template writes, the stamp copy, test mode and the sample inputs
=============================================================================

Release 1.3 left three faults in its RTL and a layout whose sample inputs
had lost the setup margin that earlier releases gave them. ECO 3
(``eco/3_resets_and_test_mode/``) mends the RTL as a patch applied after
ECO 1's and ECO 2's, and the release flow lays the copy out anew in
``build/eco3/flow/``, with the core of the RTL freeze and release 1.1's
pins. ECO 2's make include and sign-off configuration stay in the tree and
build release 1.3 at commit b7377aa.

The failing tests (run 55)
--------------------------

The new tests were committed before the mends (407e2c8), and
``make eco3-cases-1.3`` and ``make check-test-mode-1.3`` ran them on release
1.3's RTL (ECO 1's and ECO 2's patches alone) at commit 9151954. Each
failed for the reason it was written for:

=================  ======  ======================================================
Run                Errors  First lines
=================  ======  ======================================================
staged_template    4       ``channel 0: 2 expected estimates never came``, the same
                           for channels 1 to 3: every staged word was lost
copy_reset         21      ``read of 011 gave 0000, expected 1000 under mask ffff``
reset_status       6       ``read of 015 gave 0000, expected 1000 under mask ffff``
test mode          1       ``Assertion failed in test_mode_tb.dut.u_delay_line.no_overflow``
                           in the first shift block (9,604 ns)
=================  ======  ======================================================

With every firing recorded, the test mode run showed ``no_overflow`` and
``stamp_in_store`` in shift, ``stamp_in_store`` in capture, and
``stamp_in_store`` again in the 500 core cycles between test mode and the
resets. The four runs of release 1.3 still passed on its RTL.

Causes, as read in the RTL: a ring reset cleared ``template_pending``
unless the transfer under way was itself a kept template, so a word staged
behind a configuration transfer was lost with the sticky bits; the STAMP
copy was reset while the ring saw the core in reset; and every assertion
was disabled by the reset alone, which is held inactive in test mode and
does not act until the pins are pulled after it.

The first layout (runs 56 to 58)
--------------------------------

The first version of the mends kept the staged word while the ring saw
the core in reset, and disabled the assertions until each domain's next
reset after test mode (``checks_off`` of ``reset_sync``). Synthesis gave a
netlist byte-identical to the one without the assertion part. The placement
stage moved the sample inputs' cells up to their registers beside their
pins (``FLOW_PORT_REGISTERS``). In release 1.3's layout ``port_chan[1]``
stood 104 um and ``port_valid`` 124 um from their pins. At placement, with
ideal clocks, the worst sample input had 414.7 ps against 235.6 ps, and the
registers' own paths kept 199.6 ps.

Run 56, in the working copy, reached the final stage and failed
``make check-schedule``: ``u_peaks.group_last[5]`` was 18.3 ps below its
+20 ps plan at SS (limit 15). The clock stage had left 25 of 108 peak-list
leaves without an offset buffer, because one buffer overshot their late
pins, and the tree's mean then rose 6 ps. The eco stage now trims such a
bare leaf by the flavour of its driver (``FLOW_LEAF_TRIM``), while every
sink of the leaf stays under 340 ps at SS and keeps the hold floor. On run
56's routes (run 57) it moved 21 of 22 leaves from SL to L drivers, and the
worst scheduled sink came to 13.2 ps.

Run 58, ``signoff run`` on run 57's build, passed every check that it
reached (lock to power) before it was stopped, because a review of the
change (design review G1 to G5) asked for two RTL fixes: a word staged in
the core reset stays kept until it is sent (``staged_held``), and a kept
template transfer holds its own word, so that power-up state sends at most
one template write. A clean-checkout run at 4b5f9c2 was stopped in routing
for the same reason.

The second layout (runs 59 and 60)
----------------------------------

Run 59 laid out the fixed RTL (0931461) in the working copy. The clock
stage left 2 of 83 peak leaves bare, no leaf needed a trim, and the worst
scheduled sink was 10.4 ps (a history bank at FF). The flow's timer gave
the sample inputs 237.7 ps of setup margin at SS, now limited by
``smp_in_valid``::

    hold17027/Y (BUFx2_ASAP7_75t_R)   28.1  816.3   (six such buffers)
    u_ingress.port_valid$_DFF_P_/D          930.1   data arrival time
                                            237.6   slack (MET)

Its path keeps 35.7 ps of hold at FF and 33.0 ps in the shift mode, where
the other inputs keep 11 to 15 ps: the eco stage's walk from the pin, which
gives hold buffers faster flavours while both modes keep the floor, stopped
at the AND gate in front of those six buffers. For a port of
``FLOW_PORT_REGISTERS`` the walk now goes on to the register. On run 59's
routes (run 60) the stage took 50 flavour steps where it took 38, kept all
of them in the shift mode, and gave 284.0 ps. A clean-checkout run at
7ce7926 was stopped in the clock tree stage for this change.

The clean run (runs 61 and 62)
------------------------------

Run 61, ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean
checkout of 82e2085, took 94 minutes. Every own check passed, with its bad
input, and so did the six runs on release 1.4 and the three on release 1.3,
the test mode check and its failure on release 1.3, and the pin check. The
sign-off command ended ``SIGNOFF FAIL fsync_eco3: 28 passed; failed:
gatesim``::

    FAIL  gatesim      12 of 24 items passed
      fail final/test=workload: fails from seed3: BENCH ERROR 0.9 ns: edge 2:
      estimate e179cc4f28db (...) during a core reset

Random start 3 of the final netlist put ``est_valid`` high at edge 2, before
the power-up reset acts at edge 5, and the bench took it for an estimate in
a core reset. The sign-off's gate-level runs judge no output before the
reset has acted, the interface gives the outputs low from edge *k* + 4 of a
reset, and a synchronous reset cannot clear them sooner. The locked bench
stays as it is, and ECO 3's bench patch judges estimates from edge 5 in the
copy, as the bench already judges the sample and ring outputs only after
their resets act. Rebuilt with the patched bench, the final netlist's
``workload`` and ``lists`` runs passed from random starts 1 to 3.

Run 62 is the same command in that checkout moved to 8b42f1f, which adds the
bench patch and its note. Only the copy's bench changed, so the layout
stages stayed built and the sign-off command and the own checks ran again
on run 61's layout.

It took 55 minutes and ended::

    PASS  gatesim      24 of 24 items passed
    PASS  faults       9 of 9 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsync_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The twelve release checks passed on the layout and each rejected its bad
input, the six runs passed on release 1.4 and the three of ECO 3 failed on
release 1.3, the test mode check passed on release 1.4 and failed on
release 1.3, and ``check-pins`` found all 226 pins where release 1.1 has
them. Its timing, power and layout figures are run 61's, since the layout
is the same; the port margins of both runs agree to the tenth of a ps.

==========================================  ===================  ===================
Figure                                      Release 1.3 (run 53) Release 1.4 (run 62)
==========================================  ===================  ===================
setup, func, SS (ps)                        +30.3                +31.9
hold, FF, func / scan (ps)                  +11.5 / +4.3         +13.5 / +11.4
insertion at SS (ps)                        304.4 to 343.4       304.4 to 341.2
skew at SS / FF (ps)                        39.0 / 25.7          36.7 / 26.7
worst scheduled sink (ps)                   8.4                  10.4
hold buffers, SLVT share                    1.05%, 4.74%         1.15%, 4.76%
placed cells (standard-cell area, um2)      99,612 (16,652)      99,486 (16,633)
standard-cell power at TT (mW, estimate)    51.17                51.02
static IR drop, worst rail                  1.57%                1.07%
sample inputs, func setup at SS (ps)        221.5                287.0
estimates, func setup at SS (ps)            217.5                165.3
scan_in, shift hold at FF (ps)              4.3                  27.6
mutants, control mutants                    30/30, 19/20         30/30, 19/20
coverage, lines / branches                  100% / 99.7%         100% / 99.7%
==========================================  ===================  ===================

The estimate outputs lost 52 ps of setup margin at SS and keep 165.3 ps
within their 410 ps budget. Not checked: DRC beyond the 124
drawn windows, the gate-level runs of the six runs of ECO 2 and ECO 3,
which the extra bench does not get, and power-up from random contents in
the project's own tests (the review's runs stand in, design review G1).

The release run (run 63)
------------------------

``signoff run signoff/fsync_eco3.toml --release`` at 4c61f4a, on run 61's
build in the same checkout (the commits after 8b42f1f change records and
documents only), took 50 minutes and ended with ``SIGNOFF PASS fsync_eco3:
30 passed``, nothing open, and the record check holding every figure to
run 62's rows. At a release the mutant check counts the design's own
twelve runs alone: 29 of 30 and 19 of 20. The survivors are the history
tile's wrapped flag held at 0, which only the long run catches, and the
peak lists' loop bound of ``tests/README.rst``, as in release 1.3.
