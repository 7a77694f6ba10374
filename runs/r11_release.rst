Release 1.0
===========

Run 18 is the release run: ``signoff run signoff/fsync.toml --release`` on
the build of run 17 (``make signoff`` from a clean checkout at commit
8acfed9), in the same checkout moved to commit ce89058, which adds only the
recorded figures of run 17 in ``runs/signoff.csv``. The release bars leave
nothing open: ``signoff/pending`` is empty, the extra bench does not count,
and the main figures must lie within 2% of ``runs/signoff.csv``.

::

  PASS  mutants      2 of 2 items passed
          all: 96.667 % (at least 85), 29 of 30 caught
          control: 95 % (at least 70), 19 of 20 caught
  PASS  goals        3 of 3 items passed
          die_area_um2 59628 (at most 59629)
  PASS  record       17 of 17 items passed
  figures: die_area_um2=59628 core_area_um2=57481 cell_area_um2=16064
           power_mw=153.02 setup_slack_ns=0.067726 hold_slack_ns=0.008801
  SIGNOFF PASS fsync: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 17's. Without the long run the mutant check counts
29 of 30 over all modules: the ``wrapped`` mutant of the history tile
survives the twelve short runs, as the release bars expect, and the
constant of peak_list's clear loop survives in control logic, argued
equivalent in ``tests/README.rst``.

CI (``.ci/run``, the README's ``make test``) passed on a clean clone at
ce89058 with an empty HOME: ``test: 9 passed, 0 failed`` in 24 minutes.

Not judged, as in run 17: DRC on the 496 windows that the deck did not
draw, and the SRAMs beyond their typical views and the specification's
power figures.
