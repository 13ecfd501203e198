.. ==========================================================================
.. 21_release_2_1.rst: release runs of release 2.1
.. ==========================================================================

====================================
Run 21: release 2.1, commit 9bbca33
====================================

Commit 9bbca33 adds the top's figures of run 20's clean ``make signoff``
to runs/signoff.csv. Both release runs read the working folder's build of
it, in which release 2.0's levels and release 2.1's top rebuilt to run
20's hashes, and ran side by side::

    signoff run signoff/slot_r2.toml --release -j 6 --out <own folder>
    signoff run signoff/dcss_r21.toml --release -j 6

Commit 2991e13, made while the top's run went on, changes run 20's record
and the README alone, which no check reads.

=============  ===========================================================  ==========
Level          Verdict                                                      Time
=============  ===========================================================  ==========
``slot_r2``    SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt,    14 min
               levels, faults
``dcss_r21``   SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults     32 min
=============  ===========================================================  ==========

Nothing was pending, and every goal of both configurations was met; the
``record`` check held the figures to runs/signoff.csv (19 and 20 items).
The table gives the top's goals against its figures.

=======================================  ==============  ==============
Goal                                     Limit           dcss_r21
=======================================  ==============  ==============
cells added, removed, moved, resized     0 each          0 / 0 / 0 / 0
nets rerouted                            <= 116          66
setup slack, slow corner, func           >= +0.40 ns     +0.782 ns
setup slack, slow corner, shift          >= +0.40 ns     +23.293 ns
hold slack, fast corner, func            >= +0.05 ns     +0.108 ns
hold slack, fast corner, shift           >= +0.05 ns     +0.095 ns
=======================================  ==============  ==============

The slot's figures are release 2.0's: setup +0.761 ns, hold +0.103 ns,
27,144 cells, IR drop 0.023%. The top has 14,671 cells, 107.1 mW with its
slots and an IR drop of 0.083%. The lines below are from the top's run.

::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS dcss_r21: 32 passed; not applicable: rebuilt, faults
