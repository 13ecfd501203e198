.. ==========================================================================
.. 02_spine_repair.rst: first top placement and the spine wires
.. ==========================================================================

==========================================
Run 02: first top placement, spine wires
==========================================

1 Failure
=========

The first placement of ``dcss`` (commit e06e379, partitions sized for CIC
order 5, die 3938.88 x 1969.38 um) ended at -6.06 ns of setup slack at the
slow corner. The failing paths ran from the register file in the east
region to the aligner at the spine's west end, about 2.5 mm along the
spine, where no buffer may stand over the partitions. The placement's own
repair had left small gates driving about 0.45 pF on these nets.

2 Fix
=====

The place stage now ends with the flow's post-placement timing repair,
which buffers and sizes these nets in the channels and the spine, and the
repaired database stands as the placed one.

=====================  ===========  ===========
Placement              WNS (ns)     TNS (ns)
=====================  ===========  ===========
without repair         -6.06        --
with repair            +0.03        0
=====================  ===========  ===========

The margin of +0.03 ns was left as a risk for the clock tree stage; the
full layout of run 04 closes these paths at global route.
