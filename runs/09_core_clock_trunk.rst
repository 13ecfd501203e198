.. ==========================================================================
.. 09_core_clock_trunk.rst: core clock trunk and H-tree of the top
.. ==========================================================================

==========================================
Run 09: core clock trunk and H-tree
==========================================

1 Cause of the earlier spread
=============================

Up to run 07 the tree builder made the whole core clock from the south pin,
with the four slot clock pins as sinks whose own tree delay it read from
the slot's timing views, and a skew bound of 0.4 ns. The pin placer put the
slot's ``core_clk`` pin anywhere in its port span, so the four copies gave
the builder no common target, and it hung the two slot columns at different
depths: in the layout of commit 1541cd2 the slots' mean register arrivals
were 2.167 ns (west column) and 2.278 ns (east column) at the slow corner,
and the top's registers spread from 1.929 to 2.361 ns. The flat skew was
whatever that choice left, between 0.37 and 0.79 ns across the layout runs
of run 04.

2 Structure
===========

The slot's ``core_clk`` pin is now fixed by ``slot_pins.tcl`` at the east
end of the port span on the north edge (x = 386.88 um), so the four copies
put their pins on a rectangle round the spine, and the top's ``core_clk``
pin stands in the middle of the channel. ``dcss_clock_trunk.tcl`` (before
the tree) builds from them, with fixed ``sg13g2_buf_16`` cells cut out of
the channel's and the spine's blockages, a trunk up the channel, an H-tree
from the rectangle's centre to the two slot columns, one buffer at each
column driving its two slot pins, and a run to a tap at each end of the
spine for the top's registers of that side; the tree builder builds only
below the taps and on the other clocks. ``dcss_post_cts.tcl`` (after the
tree) puts delay cells ahead of the slot branches and the taps until the
slots' mean register arrival (pin arrival plus the view's clock tree path)
and the middle of each tap's register arrivals meet at the slow corner.

3 Results
=========

The table gives the flat core clock figures of three builds from the
layout's own extraction (``make flat-clock``, ``build/dcss/flat_clock.txt``),
slow and fast corner: the stock tree of commit 1541cd2, the H-tree with the
taps' trees bound to 0.4 ns (commit 09b4fdd before its last change), and
commit 09b4fdd. Run 10 repeats the last build from a clean checkout and
gives the acceptance figures from sign-off's extraction.

=======================================  ===============  ===============  ===============
Figure                                   stock tree       H-tree, 0.4      H-tree, 0.15
=======================================  ===============  ===============  ===============
skew bound of the taps' trees            0.4 ns           0.4 ns           0.15 ns
slot column means, slow                  2.167 / 2.278    2.623 / 2.637    2.232 / 2.252
top registers, slow                      1.929 - 2.361    2.364 - 2.836    1.960 - 2.322
skew, slow / fast                        0.431 / 0.287    0.472 / 0.301    0.362 / 0.230
insertion, slow / fast                   2.36 / 1.09      2.84 / 1.26      2.32 / 1.03
=======================================  ===============  ===============  ===============

The H-tree brought the two slot columns within 20 ps of each other. With
the taps' trees built to 0.4 ns, the east tap's registers (register file,
bridge and stacking adder) spread over 0.5 ns once routed, while the west
tap's stayed within 60 ps; with 0.15 ns the east tap's spread is 0.38 ns
and sets the flat skew. Its register file's gated groups are the latest.

4 Open
======

The east tap's tree, not the trunk, now sets the skew; the tree builder
does not balance the register file's gated groups against the rest of that
tap to better than 0.38 ns.
