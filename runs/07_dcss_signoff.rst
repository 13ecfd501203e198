.. ==========================================================================
.. 07_dcss_signoff.rst: whole sign-off of the top
.. ==========================================================================

=====================================
Run 07: whole sign-off of dcss
=====================================

1 Run
=====

The routed top of commit 38ad434, with the four routed slots of run 06 as
hardened blocks, went through the whole ``signoff run signoff/dcss.toml
--record`` after the slot's recorded run had passed. The top's decks ran
the kit's main rules only (``[decks] extra_rules = false``, as a release of
over 10,000 cells does); the slot's GDS had passed the extra rules in its
own run.

2 Results
=========

The report ended with::

    PASS  lvs          10 of 10 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 2081 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dcss: 30 passed; not applicable: frozen, rebuilt, faults, record

Its main figures are given below.

==================================  ====================  ==================
Figure                              Value                 Limit
==================================  ====================  ==================
setup slack, slow, func             +0.640 ns             >= 0
hold slack, fast, func              +0.136 ns             >= 0
hold slack, fast, shift             +0.017 ns             >= 0
core clock latency (shift, slow)    2.17 ns
clock skew / port skew              0.50 / 0.30 ns
placed cells of the top             15,121
logic cells, all levels             96,730
power (workload, typical)           103.9 mW
static IR drop of the top           0.055%                <= 1.5%
DRC markers                         0                     0
==================================  ====================  ==================

3 Notes
=======

The hold margin in shift mode at the fast corner is thin (+0.017 ns). The
deck's raw marker file of the top (``drc/back.lyrdb``) holds 12 M2.b
markers, 3 inside each slot instance at the same place, where the checked
GDS keeps the black-boxed slot's wires but not two of its vias; sign-off
does not count them, because the slot is checked in its own run, which has
no marker there. Flat timing of both levels passes at both corners
(``make flat-timing``), but it reads the flow's extraction at both corners
rather than a minimum- and maximum-RC extraction each. The IR drop is
computed with ideal supplies at the top's 90 TopMetal2 pin shapes of each
rail.
