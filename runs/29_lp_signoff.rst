.. ==========================================================================
.. 29_lp_signoff.rst: clean sign-off of the low-power revision
.. ==========================================================================

=================================================
Run 29: clean sign-off of the low-power revision
=================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 37bb873, with an empty build folder and an empty home folder. It
built both levels of the revision (``make lp``) and the lockstep
reference, signed off ``slot_lp``, wrote the slot's delivered timing views
on that run's extraction, signed off ``dcss_lp`` on them, ran the
project's own checks (``make lp-own-checks``), wrote the hand-off views,
built release 3.0's levels for the pin check, drew the pictures, built
release 4.0's levels and ran the power-only sign-off runs of releases 3.0
and 4.0, and printed the power by class and unit. It ended with exit 0 after 4,110 s (68.5 minutes). Its final
DEFs were byte for byte those of the working folder's layouts of run 28,
trials t1 (slot) and t2 (top): SHA-256 959b874e for the slot and 3b61521f
for the top. Commit 6b94696 adds the rows it recorded in runs/signoff.csv
and the pictures. CI (``.ci/run``, clean clone, empty home folder, 4
threads) passed on commit 37bb873 in 854 s (14.2 minutes) beside it.

A first clean run, of commit 3aa61a2, was stopped: CI on the same commit
had failed its latency check, whose runs took the locked testbench from
the derivative's sources, which neither CI nor ``make signoff`` builds
before it (fixed in 37bb873).

2 Sign-off
==========

Both levels gave SIGNOFF PASS, with ``record`` not applicable on the
recording run::

    SIGNOFF PASS slot_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dcss_lp: 30 passed; not applicable: frozen, rebuilt, faults, record

=======================================  ==============  ====================  ====================
Goal                                     Limit           Slot                  Top
=======================================  ==============  ====================  ====================
setup slack, slow corner, func / shift   >= +0.20 ns     +0.331 / +26.904 ns   +0.521 / +22.951 ns
hold slack, fast corner, func / shift    >= +0.05 ns     +0.110 / +0.110 ns    +0.119 / +0.088 ns
die area                                 <= 1,043,100 /  1,043,091 um2         6,666,434 um2
                                         6,666,500 um2
power of the workload                    <= 21.0 /       16.798 mW             85.717 mW
                                         103.0 mW
=======================================  ==============  ====================  ====================

The slot's mutants: 30 of 30 and 20 of 20 caught (96.7% and 95.0% by the
locked testbench alone); the top's: passed, with one survivor in the slot
(``enabled`` without its reset, verification plan 6). IR drop 0.018% and
0.079%; placed cells 27,805 and 14,666.

3 Own checks
============

Every own check passed: scan chains of both final databases and their
shift simulation (4 and 24 chains), four-state start-up of the RTL and the
netlists (``XPROP PASS``, 233 DAC words while running), spares, floorplan
(slot 56.9% placed without spares, top 67.8% with its partitions),
Metal5 keep-out, clock-gate tree (57 gates, fanout at most 8, at most 4
levels) and enables (worst +1.008 ns), equivalence of the slot's final
netlist from any power-up state and of the top's from its resets
(EQUIVALENT both), the latency check at 6.667 and 7.5 ns (12 runs each,
equal to release 2.1's), the lockstep bench (three seeds of 400,000
cycles) and the slot bench, and the in-context timing (every limit met in
8 sessions). The views' manifest read back the period, the 57 clock gates
and both spare lists (685 and 1,037 cells); the pin check passed (218 slot
and 287 top pins, none moved).

In context, release 5.0 (this run) against release 3.0 (run 23):

====================================  ====================  ====================
Figure                                Release 3.0           Release 5.0
====================================  ====================  ====================
flat setup, alone / in context        +0.369 / +0.369 ns    +0.331 / +0.316 ns
flat hold, alone / in context         +0.088 / +0.083 ns    +0.050 / +0.054 ns
core clock insertion, slow / fast     2.963 / 1.27 ns       3.224 / 1.377 ns
core clock skew, slow / fast          0.501 / 0.21 ns       0.481 / 0.214 ns
lane clock insertion / skew, slow     1.26 / 0.16 ns        1.27 / 0.15 ns
Gray delay / spread, slow             0.49 / 0.15 ns        0.44 / 0.09 ns
====================================  ====================  ====================

The worst hold in context is the top's DAC output at the fast corner
(+0.054 ns, ``u_stack_adder.dac_i_q[12]`` to ``dac_i[12]``); alone, the
shift mode's scan-out of lane buffer 3 reads +0.050 ns.

4 Power
=======

``make lp-power`` (``scripts/power_breakdown.py``), slot and top, the
workload on slot 0 at R = 2, against the power-only sign-off runs of the
rebuilt release 3.0 and 4.0 layouts (the tops' without their slots; release
5.0's top counts each slot at 16.8 mW, its own run's figure)::

    class                      release 3.0   release 4.0   release 5.0
    SRAMs                         1.409 mW      1.056 mW      1.373 mW
    flops                        14.157 mW     11.059 mW      6.516 mW
    clock tree and gates          4.570 mW      5.241 mW      3.799 mW
    logic                         5.513 mW      5.211 mW      5.109 mW
    whole level                  25.649 mW     22.567 mW     16.798 mW

    class                      release 3.0   release 4.0   release 5.0
    hardened slots                0.000 mW      0.000 mW     67.200 mW
    flops                        10.970 mW     10.988 mW     11.064 mW
    clock tree and gates          4.409 mW      4.025 mW      3.670 mW
    logic                         3.592 mW      3.653 mW      3.793 mW
    whole level                  18.971 mW     18.666 mW     85.717 mW

