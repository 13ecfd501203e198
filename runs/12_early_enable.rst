.. ==========================================================================
.. 12_early_enable.rst: lanes enabled before their clocks, release 1.0
.. ==========================================================================

==============================================
Run 12: lanes enabled before their clocks
==============================================

1 Run
=====

The patched testbench's run ``early_enable`` (verification plan, section
4.1) was run case by case on release 1.0's RTL and on the RTL of ECO 1
(``make eco1-probe``, build/dcss_eco1/verify/probe). The probe build binds
a monitor into the testbench that prints, for each lane, the cycles from
entering tracking to placing its read pointer; the testbench itself does
not look inside the design. The timer period P is 1024 cycles.

2 Release 1.0
=============

Every case but case 7 fails on release 1.0. Case 7 has no tick between the
enable and the clock start, so the early arming never happens there. The
table gives the tracking length of the lane that failed first and the
testbench's verdict for cases 0 to 12; case 13, added later for the bound
of plan 5.3 (design review, E3), also fails there, its lanes up 480
cycles after the first write, before the tick that ends a full period.

=====  =======  ==============  ==============================================================
Case   Lanes    Tracked         First failure
=====  =======  ==============  ==============================================================
0      0        511 cycles      lane 0 ``UNFIT``: UP 1110, UNFIT 0001, 560 cycles after the
                                first write
1      1        15 cycles       lane 1 ``UNFIT``: UP 1101, UNFIT 0010, 61 cycles after the
                                first write
2      2        1017 cycles     up 1071 cycles after the first write, before the tick that ends
                                a full period
3      3        2 cycles        up 48 cycles after the first write
4      all      723 (lane 3)    ``SLIP`` on all four lanes, 769 cycles after the first write
5      all      1020 (lane 3)   up 1069 cycles after the first write
6      0        1021 cycles     up 1070 cycles after the first write
8      all      323 (lane 3)    ``SLIP`` on all four lanes, 369 cycles after the first write
9      2        1007 cycles     up 1053 cycles after the first write
10     3        823 cycles      up 880 cycles after the first write
11     all      23 / 7 (0, 1)   lanes 0 and 1 up alone, 61 cycles after the first write
12     all      11 (lane 3)     up 65 cycles after the first write
=====  =======  ==============  ==============================================================

Lines of the log of case 1::

    PROBE lane 1: tracked 15 cycles (from cycle 9179), window period 1024 cycles
    PROBE lane 1: UNFIT in cycle 9218
    BENCH FAIL: early enable case 1, lanes 0010, 61 cycles after the first
      write: UP 1101 BUSY 0000 UNFIT 0010 SLIP 0000 (test early_enable,
      time 69287 ns, core cycle 9237)

In cases 2, 5, 6, 9 and 10 the window was 823 to 1021 cycles, which still
covers the 800-cycle wander. With the testbench's window bound removed in a
scratch copy, those cases passed, and cases 3 (``SLIP``) and 12 (mean
latency moved) still failed. The bound on the time to ``UP`` is therefore
the check that sees a window shorter than one period where the wander does
not.

3 Cause and fix
===============

In release 1.0 a lane was armed by the first tick after its enable, also
while it still waited for its pointer to move, and placed its read pointer
at the next tick after that. A lane enabled more than one period before
its clock started was therefore armed long before it tracked, and placed
its pointer at the first tick after its clock started: 2 to 1021 cycles of
tracking in the runs above. ECO 1 arms a lane only at a tick in which it
tracks, holds an armed lane back by one period at most while another lane
is in its first period of tracking, and so ends the windows of lanes that
start together at one tick (specification, section 5.3).

4 ECO 1
=======

All fourteen cases pass on the RTL of ECO 1. Every lane tracked for one to
three periods: 1747 cycles in case 4, and 2023 to 2071 cycles in case 11,
whose lanes started 48 cycles apart on both sides of a tick and came up
together. The whole patched testbench, ``late_lane`` followed by
``early_enable`` included, passes in sign-off's bench check on that RTL.
