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
