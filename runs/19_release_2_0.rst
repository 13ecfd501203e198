.. ==========================================================================
.. 19_release_2_0.rst: release 2.0, both levels under the release bars
.. ==========================================================================

=======================================
Run 19: release 2.0
=======================================

1 Run
=====

With run 18 passed, ``signoff run signoff/slot_r2.toml -j 8 --release``
and then ``signoff run signoff/dcss_r2.toml -j 8 --release`` ran at commit
76685fc, in the clone of run 18's attempt c, on its build: the commit adds
only that attempt's figures in runs/signoff.csv and a line of the README
to bc62772. The release bars leave nothing open, compare the lock and
count only the design's own bench for coverage and mutants. The slot's
run took 11 minutes, the top's 35. The hand-off views were then built
again from these runs (``make r2-views``).

2 Results
=========

=================================  ==================  ==================
Figure                             slot_r2             dcss_r2
=================================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS
checks passed                      30                  31
not applicable                     frozen, rebuilt,    frozen, rebuilt,
                                   levels, faults      faults
setup slack, slow, func / shift    +0.761 /            +0.838 /
                                   +26.517 ns          +23.294 ns
hold slack, fast, func / shift     +0.103 /            +0.108 /
                                   +0.103 ns           +0.095 ns
goals passed                       5 of 5              6 of 6
placed cells                       27,144              14,671
power (workload)                   22.7 mW             107.1 mW
static IR drop                     0.023%              0.083%
mutants, all / control             96.7% / 95.0%       100% / 100%
coverage, lines / branches         100% / 100%         97.7% / 96.1%
=================================  ==================  ==================

Every figure equals run 18's, and ``record`` passed against
runs/signoff.csv (19 and 20 figures). At the release the slot's control
mutants count the design's own bench alone (95.0%, survivor 106), without
the slot-level bench, which catches it; the slot's survivor 25 is the one
listed in the verification plan, section 6.

3 Release 2.0 against release 1.1
=================================

=======================================  ======================  ======================
Figure                                   Release 1.1 (run 14)    Release 2.0
=======================================  ======================  ======================
setup, slow, func, slot / top            +0.577 / +0.130 ns      +0.761 / +0.838 ns
setup, slow, shift, slot / top           +26.90 / +23.20 ns      +26.52 / +23.29 ns
hold, fast, func, slot / top             +0.067 / +0.091 ns      +0.103 / +0.108 ns
hold, fast, shift, slot / top            +0.067 / +0.058 ns      +0.103 / +0.095 ns
placed cells, slot / top                 26,777 / 13,392         27,144 / 14,671
spares (ties), slot / top                none                    501 (174) / 787 (279)
power, top with its slots                105.0 mW                107.1 mW
static IR drop, slot / top               0.022% / 0.157%         0.023% / 0.083%
flat setup / hold, alone (run 16, 18)    +0.130 / +0.058 ns      +0.753 / +0.099 ns
flat setup / hold, in context            +0.130 / +0.051 ns      +0.752 / +0.102 ns
core clock insertion, slow, alone / in   2.486 / 2.542 ns        2.696 / 2.710 ns
context (func)
core clock skew, slow, alone / in        0.364 / 0.407 ns        0.362 / 0.364 ns
context (func)
capacitance added in context, slots /    1.4 to 2.5% / 5.6%      1.9 to 2.9% / 5.0%
top
=======================================  ======================  ======================

4 Rebuilding earlier releases
=============================

Commit bc62772 changed only release 2.0's own files (the top's flow
settings and its final-stage hook), and CI on that commit rebuilt release
1.0's slot and top to the SHA-256 that run 15 recorded for commit 80dcefc
(run 18). The rebuild of every release 1.0 and 1.1 DEF, netlist and GDS to
run 15's hashes and layouts was shown at commit 97836ff; the make files of
the released builds have not changed since.

5 Not checked
=============

Both DRC runs left out the kit's extra rules, which sign-off leaves out of
a release of over 10,000 cells, and density. In run 18 the slot's DRC ran
the extra rules (862 rules) with no marker; the top's ran the main rules
only (``[decks] extra_rules = false``), and neither run checked density. The release runs' ``rtl`` check at the
slot notes that 328 of 6,678 compare points rest on 20,000 random cycles
rather than a proof; eqcheck proved the final netlists of both levels
equivalent to the RTL in run 18.

6 Report excerpts
=================

The check lines of both release runs, as the command printed them
(``build/signoff/slot_r2`` and ``dcss_r2`` hold the full reports).

``slot_r2``::

    signoff 1.6d: slot_r2 (block, ihp-sg13g2); logs in build/signoff/slot_r2
    PASS  lock         1 of 1 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  crossings    2 of 2 items passed, 45 s
    PASS  antenna      1 of 1 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  placement    3 of 3 items passed, 113 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        42 of 42 items passed, 118 s
    PASS  corners      12 of 12 items passed, 121 s
    PASS  macros       11 of 11 items passed, 192 s
    PASS  bench        15 of 15 items passed, 203 s
    PASS  clocks       10 of 10 items passed, 271 s
    PASS  constrained  19 of 19 items passed, 271 s
    PASS  exceptions   3 of 3 items passed, 271 s
    PASS  sdc          20 of 20 items passed, 272 s
    PASS  rtl          7 of 7 items passed, 355 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  power        3 of 3 items passed, 543 s
    PASS  gatesim      24 of 24 items passed, 601 s
    PASS  drc          3 of 3 items passed, 608 s
    PASS  ir           2 of 2 items passed, 623 s
    PASS  lvs          11 of 11 items passed, 628 s
    PASS  mutants      2 of 2 items passed, 664 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS slot_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``dcss_r2``::

    signoff 1.6d: dcss_r2 (block, ihp-sg13g2); logs in build/signoff/dcss_r2
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    10 of 10 items passed, 59 s
    PASS  placement    3 of 3 items passed, 135 s
    PASS  grid         7 of 7 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 250 s
    PASS  antenna      1 of 1 items passed, 277 s
    PASS  bench        20 of 20 items passed, 291 s
    PASS  equiv        6 of 6 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  macros       7 of 7 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 316 s
    PASS  electrical   19 of 19 items passed, 317 s
    PASS  slack        48 of 48 items passed, 318 s
    PASS  power        8 of 8 items passed, 319 s
    PASS  corners      12 of 12 items passed, 325 s
    PASS  clocks       25 of 25 items passed, 417 s
    PASS  constrained  19 of 19 items passed, 420 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 459 s
    PASS  sdc          27 of 27 items passed, 475 s
    PASS  ir           2 of 2 items passed, 598 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 980 s
    PASS  lvs          10 of 10 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 2087 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dcss_r2: 31 passed; not applicable: frozen, rebuilt, faults
