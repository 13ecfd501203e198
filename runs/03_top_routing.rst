.. ==========================================================================
.. 03_top_routing.rst: top global route through the spine
.. ==========================================================================

===========================================
Run 03: top global route through the spine
===========================================

1 Failure
=========

The first global route of ``dcss`` failed with congestion up to 928% in
the spine. The spine is 49 um high and must carry about 860 signals
between the partitions and the top's west and east regions (crossbar
outputs, slot outputs, settings and the coefficient bus), while the slot's
abstract blocked every layer over the partitions.

2 Fix
=====

The slot's signals were limited to Metal2 to Metal4, and the slot's LEF now
keeps the exact outlines of its Metal5 and TopMetal1 supply shapes
(``flow/scripts/slot_open_abstract.tcl`` and ``scripts/merge_abstract.py``)
instead of blocking those layers whole, so the top routes its long spine
nets over the partitions on Metal5 and TopMetal1. The keep-out edges were
also moved to the site and row grid, which removed 160 off-grid Metal1
markers where its blockage cut the rails.

==================  ==================  =====================
Top global route    Worst congestion    Routed
==================  ==================  =====================
before              928%                no
after               129% (0.3% of die   yes, 0 violations
                    above 100%)         after detailed route
==================  ==================  =====================
