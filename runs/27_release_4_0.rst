.. ==========================================================================
.. 27_release_4_0.rst: release 4.0, the single-port derivative
.. ==========================================================================

===============================================
Run 27: release 4.0, the single-port derivative
===============================================

Release 4.0 is commit d740981: the clean sign-off of run 26 (commit
c9bb05a), the slot bench's one-bit steps (commit 759e5b6), documents, and
the rows that run 26 recorded in runs/signoff.csv with the pictures. In
the clone of run 26, brought to d740981, the release runs gave::

    SIGNOFF PASS slot_sp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcss_sp: 31 passed; not applicable: frozen, rebuilt, faults

Every goal of both configurations was met, with the figures of run 26,
and ``record`` passed against the recorded rows. The release bars count
the locked testbench alone for mutants and coverage: 28 of 30 mutants and
18 of 20 in control logic at the slot, 100% of lines and branches. The
top's draw through the locked testbench again left bit 2 of a slot's
``cfg_up_freq`` inverted in its settings-gate comparator, which only the
slot bench's one-bit steps reach (verification plan, section 6), and
``!store`` stuck at 1 in the interpolating filter, which changes no
output. The
slot's DRC ran the main rules, as sign-off does for a release of over
10,000 cells, and neither level's density was checked. ``signoff/pending``
holds no row.

CI (``.ci/run``, clean clone, empty home folder, 4 threads) passed on
d740981 in 1,233 s (20.6 minutes), beside the release runs.
