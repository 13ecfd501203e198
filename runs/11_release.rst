.. ==========================================================================
.. 11_release.rst: release 1.0, both levels under the release bars
.. ==========================================================================

=======================================
Run 11: release 1.0
=======================================

1 Run
=====

With run 10 passed, ``signoff run signoff/slot.toml --release`` and then
``signoff run signoff/dcss.toml --release`` ran in the project's folder at
commit 816fd23, on the layout of commit 09b4fdd (the commits between them
change documents only, and the build is the one of run 10, byte for byte).
The release bars leave nothing open, compare the lock and count only the
design's own bench for coverage and mutants.

2 Results
=========

The table gives the verdicts and the main figures of both runs.

=================================  ==================  ==================
Figure                             slot                dcss
=================================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS
checks passed                      30                  31
not applicable                     frozen, rebuilt,    frozen, rebuilt,
                                   levels, faults      faults
setup slack, slow                  +0.577 ns           +0.499 ns
hold slack, fast                   +0.067 ns           +0.058 ns
power (workload)                   22.4 mW             105.0 mW
static IR drop                     0.022%              0.157%
mutants, all / control             96.7% / 95.0%       100% / 100%
coverage, lines / branches         100% / 100%         97.6% / 96.0%
=================================  ==================  ==================

Every figure equals run 10's, and ``record`` passed against
runs/signoff.csv. At the release the slot's control mutants count the
design's own bench alone (95.0%), without the slot-level bench, which
catches the last one.

3 Not checked
=============

The release's DRC ran without the kit's extra rules, which sign-off leaves
out of a release of over 10,000 cells, and without density; run 10 ran the
slot's extra rules with no marker.
