.. ==========================================================================
.. 30_release_5_0.rst: release 5.0
.. ==========================================================================

====================
Run 30: release 5.0
====================

Release 5.0 is commit 6b94696. In the clean clone of run 29, checked out at
that commit (which adds only the recorded rows and the pictures to
37bb873), the release runs gave::

    SIGNOFF PASS slot_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dcss_lp: 31 passed; not applicable: frozen, rebuilt, faults

The slot's run took 599 s, the top's 1,042 s, at 8 threads, with
``--out build/signoff_rel/slot_lp`` and ``build/signoff_rel/dcss_lp``.
Nothing is pending.

The top's GDS with the kit's extra DRC rules (``make lp-drc-extra``, a run
of its own): two runs were started, one in the working
folder at 22:27 and one in the clean clone of run 29 at 23:57, each on one
core; neither had ended when this record was written, so the extra rules'
result is not known here and the item stays open (README).
