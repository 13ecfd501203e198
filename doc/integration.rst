.. ==========================================================================
.. integration.rst: notes for chip integration
.. ==========================================================================

==============================
Rocroi-DCSS integration notes
==============================

1 Deliverables
==============

The block is delivered as the views below, all built by ``make`` from this
repository.

=================================  ============================================================
View                               Content
=================================  ============================================================
``slot`` GDS, LEF, Liberty         hardened partition, Liberty for the slow, typical and fast
                                   corners, each written in a session of its own
``dcss`` GDS, LEF, Liberty         the top with its four partitions
netlists and SPEF                  final netlists of both levels, parasitics for each corner
SDC                                ``constraints/``, one file for each level and mode
PHY and PLL black boxes            ports and keep-out of the lane PHYs and their PLL
=================================  ============================================================

2 Clocks
========

The lane clocks and the DAC's clock must be balanced at chip level to the
block's insertion delay. The block's port budgets count from the mean
clock arrival at its port registers, so the lane input delay of 0.5 to
3.0 ns and the DAC output delay of 3.4 ns hold only when the PHYs' and the
DAC's clocks arrive at that mean. The insertion delays that the chip must
match are given in the README's results table, from the run named there.

In scan shift mode the chip drives ``core_clk`` at 25 MHz and holds
``test_mode`` and ``scan_en`` at 1. The lane clocks and ``hclk`` are then
not used.

3 Resets
========

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite
requires; the block does not synchronize it. ``core_rst_n`` and
``laneN_rst_n`` may be released at any time.

4 Lane PHYs
===========

The block relies on the following properties of the lane PHYs and the
front-end die.

* Markers lie on the same word index of all four lanes at the front-end die,
  every ``FRAME_LEN`` words.
* The arrival of the markers differs by at most 6 words between lanes.
* Each lane's phase stays within 2 words either way of its mean, and covers
  its range within the tracking window set in ``LANE_CTRL.WINDOW``.
* ``laneN_valid`` is low only for words that carry no sample.

4.1 Black-box views
-------------------

The lane PHYs and their PLL are delivered as black boxes, so that the chip
can be placed, routed and timed round the block before their own views
exist. Each has a Verilog module in ``blackbox/``, a LEF view and a Liberty
view for each of the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners. ``make blackbox-views`` writes the LEF and Liberty
views into ``build/views/blackbox`` with ``scripts/blackbox_views.py``. The
generator takes the units, thresholds and operating conditions of each
corner from the kit's standard-cell Liberty, and the PLL's outline from the
top's die and core areas in its flow settings.

Four instances of ``lane_phy``, ``u_lane_phy0`` to ``u_lane_phy3``, drive the
block's lane ports. The table below gives the ports of the PHY of lane N.

==============  =====  =====  ==================================================
Port            Dir    Bits   Connects to
==============  =====  =====  ==================================================
``pll_clk``     in     1      ``phy_clkN`` of the PLL
``rx_p``,       in     1      serial lane from the front-end die
``rx_n``
``lane_clk``    out    1      ``laneN_clk``, the recovered clock
``lane_rst_n``  out    1      ``laneN_rst_n``
``lane_i``      out    12     ``laneN_i``
``lane_q``      out    12     ``laneN_q``
``lane_frame``  out    1      ``laneN_frame``
``lane_valid``  out    1      ``laneN_valid``
==============  =====  =====  ==================================================

The PLL, module ``lane_pll``, has the ports below.

=================  =====  =======================================================
Port               Dir    Description
=================  =====  =======================================================
``ref_clk``        in     reference clock from the chip
``phy_clk0`` to    out    PHY clocks, ``phy_clkN`` to ``pll_clk`` of
``phy_clk3``              ``u_lane_phyN``
=================  =====  =======================================================

The PHY's word outputs (``lane_i``, ``lane_q``, ``lane_frame`` and
``lane_valid``) are timed from the rising edge of its ``lane_clk`` pin, at
0.90 ns in the fast corner without load up to 2.60 ns in the slow corner at
the pins' limit of 0.2 pF. This leaves 0.4 ns of the block's lane input
budget (0.5 to 3.0 ns) on each side for the wire to the block's ports and
for the clock balance of section 2. The chip defines each lane clock on the
PHY's ``lane_clk`` pin. ``lane_clk``, ``lane_rst_n`` and the PLL's outputs are
sources with no timing arc, and no arc passes through the PLL. Note that the
timer may warn that the word arcs start at an output pin; it builds them as
written.

Both views close every layer from Metal1 to TopMetal1 over their outline,
except round their signal pins, which lie on Metal3 on the 0.42 um track
grid. TopMetal2 holds their VDD and VSS pins, 6 um wide and alternating at
the 30 um pitch of the top's TopMetal2 grid, and is closed between them.
The table below gives their outlines and places.

============  =================  ===============================================
View          Size (um)          Place
============  =================  ===============================================
``lane_phy``  240.00 x 181.44    west of the block, clock, reset and word pins
                                 on its east edge; with its origin at
                                 y = 60 k + 30.62 um in the block's frame, N or
                                 MX, its supply pins meet the block's TopMetal2
                                 straps continued westward
``lane_pll``  361.44 x 359.10    origin at (0, 733.32) um in the block's frame,
                                 orientation N, clock pins on its west edge
============  =================  ===============================================

The keep-out of section 6 spans 0 to 365.28 um across and 729.54 to
1096.20 um up, which is the square of a fifth of the die height widened to
the next site and row. The PLL lies on the die edge and keeps one row
(3.78 um) from the top's cells on the north and south and eight sites
(3.84 um) on the east, so that its own shapes keep their spacing. Note that
the top's cells in the rows along the keep-out reach 0.22 um into it with
their Metal1 rails. The PLL's six VDD and six VSS pins lie under the top's
TopMetal2 straps that cross the keep-out (VSS centred at 31.34 + 60 k um,
VDD 30 um above).

``make check-keepout`` checks the PLL against the top's LEF
(``KEEPOUT_TOP_LEF``, by default the abstract that ``make views`` writes) with
``scripts/check_keepout.py``. It passes when the PLL's outline lies inside
the keep-out, no obstruction, pin or shape of the top other than its
TopMetal2 supply overlaps the PLL, and each PLL supply pin lies under a top
strap of its own net. The top's abstract must therefore leave the keep-out
open on every layer but for the TopMetal2 straps. ``make check-keepout-fail``
shows the check failing on the PLL moved one site (0.48 um) west, off the
die edge.

5 Software
==========

After reset, software sets ``FRAME_LEN``, ``DAC_CTRL`` and, for each slot,
``SLOT_RATE``, the phase steps, the coefficient words and ``SLOT_CTRL.LANE``.
It then enables the lanes in ``LANE_CTRL`` and waits until
``LANE_STATUS.UP`` shows them. Each slot starts on the first frame marker
after its ``ENABLE`` is set. To change R or the coefficients, software
clears ``ENABLE`` first. After a lane is marked ``UNFIT``, software writes
``LANE_CTRL.REALIGN``, which realigns all enabled lanes and interrupts every
slot's input for up to one window and one frame.

6 Floorplan at chip level
=========================

The lane PHYs' PLL sits in the square keep-out centred on the block's west
edge, which holds no cells and no routing other than TopMetal2 power. The
lane ports lie on the west edge, lanes 0 and 1 above the keep-out and lanes
2 and 3 below it. The DAC ports lie on the east edge, the AHB-Lite ports on
the north edge, and ``core_clk`` and the test ports on the south edge. The
block's supply grid is on TopMetal1 and TopMetal2.
