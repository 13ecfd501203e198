.. ==========================================================================
.. 32_r51_signoff.rst: release 5.1, clean sign-off and release
.. ==========================================================================

====================================================
Run 32: release 5.1, clean sign-off and the release
====================================================

1 Clean sign-off
================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of
24bfba5, with an empty build and home folder, took 3,983 s (66 minutes)
and ended with exit 0::

    SIGNOFF PASS slot_r51: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dcss_r51: 30 passed; not applicable: frozen, rebuilt, faults, record

The final DEFs are byte-identical to the working folder's (SHA-256 af036ebd
for the slot, 6beacd06 for the top). CI (``.ci/run``, a second clean clone
of 24bfba5, empty home, 4 threads) passed beside it in 888 s.

=======================================  ==============  ====================  ====================
Goal                                     Limit           Slot                  Top
=======================================  ==============  ====================  ====================
setup slack, slow corner, func / shift   >= +0.20 ns     +0.412 / +26.957 ns   +0.586 / +23.657 ns
hold slack, fast corner, func / shift    >= +0.05 ns     +0.108 / +0.107 ns    +0.111 / +0.097 ns
die area                                 <= 1,043,100 /  1,043,091 um2         6,666,434 um2
                                         6,666,500 um2
power of the workload                    <= 21.0 /       16.576 mW             85.652 mW
                                         103.0 mW
=======================================  ==============  ====================  ====================

The slot's mutants: 30 of 30 and 20 of 20 caught (100% and 95.0% by the
locked testbench alone; the one control mutant it leaves, ``!enabled``
stuck at 1 in ``coef_access``, is caught by the slot's coefficient
bench); the top's: passed, with one survivor in the slot (``enabled``
without its reset, verification plan 6). IR drop 0.018% and 0.103%; placed
cells 28,868 and 14,919. The DRC of each level took 1,348 and 1,220 s; the
slot's ran the kit's extra rules, the top's the main rules.

2 Own checks
============

Every own check passed (``make r51-own-checks``): scan chains of both final
databases (slot 489, 489, 489, 486; top's core chains 333, 333, 332) and
their shift simulation, four-state start-up, spares, floorplan (slot 56.9%
placed), the Metal5 keep-out, the gate tree (fanout at most 8, levels at
most 6) and the 57 enables (worst +0.993 ns), equivalence of both final
netlists (the top's from its resets: its tree hook copied one
register-bridge gate), the mends' benches on release 5.1 and their failure
on release 5.0, the latency check against release 5.0 (12 runs equal at
6.667 and 7.5 ns), the lockstep bench (three seeds of 400,000 cycles), the
slot bench, and the in-context timing:

=========================================  ==================  ==================
In context (with the other level's wires)  Slow                Fast
=========================================  ==================  ==================
setup, worst of both modes                 +0.407 ns           +2.024 ns
hold, worst of both modes                  +0.204 ns           +0.070 ns
core clock insertion / skew                2.994 / 0.507 ns    1.257 / 0.216 ns
lane clock insertion / skew, worst lane    1.380 / 0.164 ns    0.560 / 0.056 ns
Gray delay / spread, worst lane            0.415 / 0.034 ns    0.167 / 0.012 ns
=========================================  ==================  ==================

The worst setup path in context runs from ``u_slot3/u_dec_state``'s read
port into its decimating filter, the worst hold path from
``u_stack_adder.dac_i_q[6]`` to ``dac_i[6]`` at the fast corner. The views
were written to ``build/views_r51``, every pin of both levels equals
release 5.0's (218 and 287 pins), and the power by class against release
5.0's rebuilt layouts (power-only runs) is in the table.

============================  ============  ============
Class                         Release 5.0   Release 5.1
============================  ============  ============
slot: SRAMs                   1.373 mW      1.373 mW
slot: flops                   6.516 mW      6.509 mW
slot: clock tree and gates    3.799 mW      3.220 mW
slot: logic                   5.109 mW      5.473 mW
whole slot                    16.798 mW     16.576 mW
top's own flops               11.064 mW     11.237 mW
top's own tree and gates      3.670 mW      4.105 mW
top's own logic               3.793 mW      4.007 mW
============================  ============  ============

``make r51-latency-fail`` (release 5.1 with one register stage more in the
slot) failed at both periods with every run one cycle late, while the
locked testbench passed all 24 of its runs on the spoiled sources.

3 The top with the kit's extra DRC rules
========================================

``signoff run signoff/dcss_r51_drc.toml --only drc -j 1`` on the working
folder's top GDS, whose layout ``strmcmp`` finds equal to the clean run's
(the files differ only in their time stamps), ran 862 KLayout rules in
10,711 s on one core::

    PASS  drc          3 of 3 items passed, 10711 s

Density was not checked.

4 Release
=========

Release 5.1 is commit 00c0cf0, which adds only the recorded rows and the
pictures to the clean run's commit and the documents after it. In the
clean clone, checked out at that commit, the release runs gave::

    SIGNOFF PASS slot_r51: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcss_r51: 31 passed; not applicable: frozen, rebuilt, faults

The slot's run took 653 s, the top's 1,256 s, at 8 threads, with ``--out
build/signoff_rel/slot_r51`` and ``build/signoff_rel/dcss_r51``. Nothing is
pending.
