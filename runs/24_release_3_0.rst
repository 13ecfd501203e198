.. ==========================================================================
.. 24_release_3_0.rst: release runs of the 150 MHz grade
.. ==========================================================================

============================================
Run 24: release 3.0, the 150 MHz grade
============================================

Release 3.0 is commit b6e84de, the clean sign-off's commit 1718174 with
the rows that run 23 recorded in runs/signoff.csv and the pictures. In the
clean clone of run 23, checked out at b6e84de, both levels were signed off
with ``--release``, side by side at 7 threads each, each in an output
folder of its own so that the top's ``levels`` check read the slot's run of
run 23 on the same layout::

    signoff run signoff/slot_150.toml --release -j 7 --out build/signoff_rel/slot_150
    SIGNOFF PASS slot_150: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff run signoff/dcss_150.toml --release -j 7 --out build/signoff_rel/dcss_150
    SIGNOFF PASS dcss_150: 31 passed; not applicable: frozen, rebuilt, faults

The slot's run took 15 minutes and the top's 32. The figures equal run
23's, as below.

================  ================================  ================================
Figure            slot_150                          dcss_150
================  ================================  ================================
verdict           SIGNOFF PASS, 30 passed           SIGNOFF PASS, 31 passed
setup, slow       +0.371 ns                         +0.560 ns
hold, fast        +0.086 ns                         +0.098 ns
output rate       --                                149.99 Msps
power (workload)  25.6 mW                           121.6 mW
record            19 figures within 2% of run 23's  21 figures within 2% of run 23's
================  ================================  ================================

The commits after b6e84de change documents only.
