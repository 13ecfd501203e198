.. ==========================================================================
.. 06_slot_signoff.rst: whole sign-off of the slot
.. ==========================================================================

=====================================
Run 06: whole sign-off of slot
=====================================

1 Run
=====

The routed slot of commit 38ad434 (hold margin 0.2 ns) went through the
whole ``signoff run signoff/slot.toml``, first without and then with
``--record``, which wrote the slot's row of runs/signoff.csv. The first run
passed every check and stayed open only on ``record``; the second is the
one that the top's ``levels`` and deck checks read.

2 Results
=========

The main figures of the report are given below.

==============================  ==================  ==================
Figure                          Value               Limit
==============================  ==================  ==================
setup slack, slow, func         +0.752 ns           >= 0
hold slack, fast, func          +0.058 ns           >= 0
hold slack, fast, shift         +0.058 ns           >= 0
clock latency / skew            1.23 / 0.089 ns
port skew                       0.052 ns
placed cells                    27,109
utilization                     58.5%
power (workload)                22.3 mW
static IR drop                  0.018%              <= 1.5%
DRC markers (main and extra)    0                   0
router violations               0                   0
coverage, lines / branches      100% / 100%         >= 90%
mutants, all / control          93.3% / 90.0%       26 of 30, 14 of 20
==============================  ==================  ==================

The last lines of the two reports were::

    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN slot (not signed off): 28 passed; open: record; not
    applicable: frozen, rebuilt, levels, goals, faults

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS slot: 28 passed; not applicable: frozen, rebuilt, levels,
    goals, faults, record

Lines of the second report, as printed::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed

3 Notes
=======

The IR drop is computed with the supply fed over all 31 TopMetal1 pin
shapes of each rail, as sign-off does for a block, so it leaves out the
top's share of the drop, which the top's run adds. The DRC took 31 minutes,
most of it in three of the kit's extra rule decks, which run on one core.
