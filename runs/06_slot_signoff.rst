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

The report's last line was::

    SIGNOFF OPEN slot (not signed off): 28 passed; open: record; not
    applicable: frozen, rebuilt, levels, goals, faults

3 Notes
=======

The IR drop is computed with the supply fed over all 31 TopMetal1 pin
shapes of each rail, as sign-off does for a block, so it leaves out the
top's share of the drop, which the top's run adds. The DRC took 31 minutes,
most of it in three of the kit's extra rule decks, which run on one core.
