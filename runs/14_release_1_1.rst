.. ==========================================================================
.. 14_release_1_1.rst: release 1.1, the slot and ECO 1's top
.. ==========================================================================

=======================================
Run 14: release 1.1
=======================================

1 Run
=====

With run 13 passed, ``signoff run signoff/slot.toml --release`` and then
``signoff run signoff/dcss_eco1.toml --release`` ran in the project's
folder at commit 80dcefc, on the build of run 13: release 1.0's slot and
ECO 1's top. The release bars leave nothing open, compare the lock and
count only the design's own bench for coverage and mutants; for the top
that is the patched testbench of ECO 1. The hand-off views were then
built again from these runs.

2 Results
=========

The table gives the verdicts and the main figures of both runs.

=================================  ==================  ==================
Figure                             slot                dcss_eco1
=================================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS
checks passed                      30                  32
not applicable                     frozen, rebuilt,    rebuilt, faults
                                   levels, faults
setup slack, slow                  +0.577 ns           +0.130 ns
hold slack, fast                   +0.067 ns           +0.058 ns
power (workload)                   22.4 mW             105.0 mW
static IR drop                     0.022%              0.157%
mutants, all / control             96.7% / 95.0%       100% / 100%
coverage, lines / branches         100% / 100%         97.7% / 96.0%
frozen: cells added, removed,      --                  476, 396, 0, 1,235
moved, nets rerouted
=================================  ==================  ==================

Every figure equals run 13's (the slot's run 10's), and ``record`` passed
against runs/signoff.csv. At the release the slot's control mutants count
the design's own bench alone (95.0%), without the slot-level bench, which
catches the last one.

3 Not checked
=============

Both DRC runs left out the kit's extra rules, which sign-off leaves out of
a release of over 10,000 cells, and density; run 10 ran the slot's extra
rules with no marker. A whole ``make signoff`` from a clean checkout was not
run for this release (run 13, section 5).
