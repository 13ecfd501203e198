.. ==========================================================================
.. 04_full_layout.rst: both levels from RTL to GDS
.. ==========================================================================

=======================================
Run 04: both levels from RTL to GDS
=======================================

1 Run
=====

Commit 38ad434 built both levels from a clean tree to GDS in 5 min 50 s
(``make dcss THREADS=8``), with scan stitched, clock trees, routing, fill
and the slot's views written from the routed slot, one corner a session.

2 Results
=========

The table gives the flow's own figures at each stage (setup at the slow
corner, hold at the fast corner, ns).

=====  ============  ========  ========  ========  ========  =========================
Level  Stage         WNS       TNS       Hold      Cells     Note
=====  ============  ========  ========  ========  ========  =========================
slot   placement     +0.738    0         +0.056    24,925    57% utilization
slot   clock tree    +0.632    0         +0.200    26,548    insertion 1.05 to 1.30 ns
slot   global route  +0.665    0         +0.199    27,109    no overflow
slot   routed        +0.783    0         +0.100    27,109    0 violations
dcss   placement     -3.718    -197.7    +0.131    11,769    spine wires estimated
dcss   clock tree    -1.653    -8.2      +0.200    14,746
dcss   global route  +0.755    0         +0.200    14,908    no overflow
dcss   routed        +0.771    0         +0.142    15,121    0 violations
=====  ============  ========  ========  ========  ========  =========================

The negative slack of the top at placement and clock tree comes from the
placement estimate of the slot-to-east-region wires, which run over the
partitions unbuffered; it is gone once the wires are routed on the upper
layers. Flat timing of both levels (``make flat-clock``) gave a core clock
insertion of at most 2.36 ns at the slow corner and a skew of 0.43 ns, and
lane clock insertions of at most 1.14 ns with at most 0.17 ns of skew.

3 Open
======

The top's hold margin in sign-off is thin (+0.017 ns before the final
margin change), and the flat core clock skew varied between 0.37 and
0.79 ns across layout runs. The stricter antenna deck of the kit was not
run.
