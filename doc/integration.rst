.. ==========================================================================
.. integration.rst: notes for chip integration
.. ==========================================================================

==============================
Rocroi-DCSS integration notes
==============================

1 Block and views
=================

Rocroi-DCSS is delivered as one hard block, ``dcss``, 3651.36 x 1825.74 um,
which holds four copies of the hardened partition ``slot`` (1189.44 x
876.96 um, three SRAM macros each). ``make views`` writes the views below
from the final databases of both levels into ``build/views``, reads each
one back and lists every file with its size, SHA-256 hash, source and
commit in the folder's ``MANIFEST.tsv``. Release 2.0 is delivered from
``make signoff``, which writes the views of both levels of release 2.0
(``build/slot_r2``, ``build/dcss_r2`` and their sign-off runs) into
``build/views_r2``, with each level's spare-cell list (section 10).
``make signoff-r11`` writes release 1.1's views into ``build/views``:
release 1.0's slot and the top of functional ECO 1. In the table, LEVEL
stands for ``slot`` and ``dcss``.

=================  ==================================  ============================================================
View               Files                               How it is built
=================  ==================================  ============================================================
GDS                ``LEVEL.gds``                       the level's final merged GDS; the top's holds the four
                                                       slots and the slot's its three SRAMs
abstract           ``LEVEL.lef``                       ``slot``: the flow's abstract of the routed slot, with the
                                                       outlines of its Metal5 and TopMetal1 supply shapes in place
                                                       of a blockage of those layers, so that the top routes over
                                                       it; ``dcss``: every layer in use closed over the die, then
                                                       the PLL keep-out opened on every layer but TopMetal2
                                                       (section 6)
netlist            ``LEVEL.v``, ``LEVEL_pg.v``         the final database without the cells that have no signal
                                                       pin (fill); antenna diodes stay, because they load their
                                                       nets and the parasitics name their pins. ``_pg`` has the
                                                       supply connections.
parasitics         ``LEVEL_slow.spef``,                sign-off's own extraction of each corner, unchanged, from
                   ``LEVEL_typ.spef``,                 the sign-off run of the level that the manifest names
                   ``LEVEL_fast.spef``
timing             ``LEVEL_slow.lib``,                 a timing model of the final database with propagated
                   ``LEVEL_typ.lib``,                  clocks, which holds the block's own trees and leaves the
                   ``LEVEL_fast.lib``                  source latency to the chip. One session a corner, on that
                                                       corner's SPEF view and the functional constraints without
                                                       ``set_driving_cell``. The top's model is written on the
                                                       slot's delivered timing views, which the top's sign-off
                                                       run and flat timing also read (from release 2.0; release
                                                       1.1's top read the slot's views from its layout flow,
                                                       0.03 to 0.07 ns faster at the outputs).
constraints        ``LEVEL_func.sdc``,                 the mode's SDC from ``constraints/``, read with the built
                   ``LEVEL_shift.sdc``                 tree and all three corners and written again by the timer,
                                                       so that each port budget names its reference register
                                                       (``-reference_pin``); the timer's list of library files and
                                                       the library of each ``set_driving_cell`` are left out
lane PHY and PLL   ``blackbox/lane_phy.v``,            section 4.1
                   ``blackbox/lane_phy.lef``,
                   ``blackbox/lane_phy_slow.lib``,
                   ``_typ.lib``, ``_fast.lib``,
                   and the same for ``lane_pll``
manifest           ``MANIFEST.tsv``                    every file above with its level, kind, corner or mode,
                                                       size, SHA-256 hash, source and commit (marked ``-dirty``
                                                       when the work tree differs from it). For each SPEF and
                                                       timing view it also gives the sign-off run of its
                                                       parasitics: configuration, verdict, time and the hash of
                                                       the run's report.
=================  ==================================  ============================================================

Each view is read back before the manifest is written. The GDS is checked
against its parts (the SRAMs against the kit's GDS, the slots in the top
against ``slot.gds``), each abstract is read and the top's keep-out checked,
the timing views must be ordered from the slow to the fast corner, each netlist
is read with its SPEF and timing view at every corner, and each SDC is read
on the delivered files alone at every corner. A check session fails on any
warning but one, which says that a case value on a slot's ``scan_en``
cannot reach inside the slot's timing view. ``make views-check-fail`` shows
each check failing on a spoiled input.

The SPEF views are sign-off's own extraction of each corner, copied byte
for byte, so the chip is timed on the parasitics that the block was signed
off with. The figures of these notes also come from sign-off's extraction.
A view is taken only from a run whose verdict is PASS and which read the
level's delivered DEF and GDS. A missing report, any other verdict or a
changed layout stops the build. The layout flow's own extraction carries 4
to 5% more wire capacitance and is not delivered.

2 Clocks
========

The lane clocks and the DAC's clock must be balanced at chip level to the
block's clock arrival. The block's port budgets count from the mean arrival
of each clock at the top's own registers, and each budget in the delivered
SDC names the register nearest that mean. The lane input delay of 0.5 to
3.0 ns and the DAC output delay of 0 to 3.4 ns therefore hold only when the
PHYs' and the DAC's clocks arrive at that mean. The AHB budgets of 0 to
10 ns count from the mean arrival of ``hclk`` in the same way.

The table gives each clock's arrivals from flat timing of the top with its
four slots on sign-off's netlists and extraction. Release 1.1 (run 13)
gives the same figures as release 1.0 (run 10), because ECO 1 keeps every
clock tree as it was. The
mean is taken over the top's registers of the clock in functional mode,
which hold every port register. The latest is the insertion delay over
every register and SRAM clock pin, in either mode for ``core_clk``.

=============  =========================  =========================  ===================  =============
Clock          Slow corner: mean, latest  Fast corner: mean, latest  Source               Limit, latest
=============  =========================  =========================  ===================  =============
``core_clk``   2.28, 2.49 ns              0.99, 1.15 ns              flat timing, run 13  5.1 ns
``lane0_clk``  1.07, 1.12 ns              0.45, 0.47 ns              flat timing, run 13  2.7 ns
``lane1_clk``  1.13, 1.17 ns              0.48, 0.50 ns              flat timing, run 13  2.7 ns
``lane2_clk``  1.14, 1.18 ns              0.49, 0.50 ns              flat timing, run 13  2.7 ns
``lane3_clk``  1.05, 1.09 ns              0.44, 0.46 ns              flat timing, run 13  2.7 ns
``hclk``       0.86, 0.86 ns              0.36, 0.36 ns              flat timing, run 13  none
=============  =========================  =========================  ===================  =============

Release 2.0 has a tree of its own. Its figures come from the in-context
timing of run 18, which extracts each level with the other's wires; the
mean is over the top's registers in functional mode, and the latest over
every register and SRAM clock pin in either mode.

=============  =========================  =========================  ===================  =============
Clock          Slow corner: mean, latest  Fast corner: mean, latest  Source               Limit, latest
=============  =========================  =========================  ===================  =============
``core_clk``   2.53, 2.71 ns              1.08, 1.24 ns              in context, run 18   5.1 ns
``lane0_clk``  1.09, 1.13 ns              0.47, 0.48 ns              in context, run 18   2.7 ns
``lane1_clk``  1.24, 1.28 ns              0.52, 0.54 ns              in context, run 18   2.7 ns
``lane2_clk``  1.08, 1.13 ns              0.45, 0.47 ns              in context, run 18   2.7 ns
``lane3_clk``  1.33, 1.40 ns              0.58, 0.61 ns              in context, run 18   2.7 ns
``hclk``       0.97, 0.99 ns              0.38, 0.39 ns              in context, run 18   none
=============  =========================  =========================  ===================  =============

Inside the block the core clock runs from its pin on the south edge up a
fixed trunk and an H-tree to the four slots and to two taps for the top's
own registers, as the specification gives in section 9.1.

In scan shift mode the chip drives ``core_clk`` at 25 MHz and holds
``test_mode`` and ``scan_en`` at 1 (section 8). The lane clocks and
``hclk`` are then not used.

3 Resets
========

The block has one reset for each clock domain. Every reset acts on its own
domain alone and is asserted asynchronously, but a lane reset enters the
lane's read state on ``core_clk`` through a two-stage synchronizer, in step
with that clock (interface, section 8.3). The table gives the rules for
its release.

=================  ======================================  ==========================================================
Reset              Domain                                  Release
=================  ======================================  ==========================================================
``core_rst_n``     ``core_clk``: the core domain, the      at any time, through a two-stage synchronizer on
                   register file, every slot and the read  ``core_clk``. The core signals that it is ready 6 core
                   sides of the lane buffers               cycles after the synchronizer releases. A transfer that
                                                           starts
                                                           within 4 ``hclk`` cycles after the release ends with
                                                           ERROR, and one that starts 8 or more cycles after it is
                                                           served.
``laneN_rst_n``    ``laneN_clk``: lane N's buffer write    at any time, through a two-stage synchronizer on
                   side, and its read state on             ``laneN_clk`` for the write side and another on
                   ``core_clk``                            ``core_clk`` for the read state, which also enters
                                                           reset through it. An enabled lane then tracks its
                                                           fill and joins the lanes that are up.
``hresetn``        ``hclk``: the AHB subordinate and the   synchronously to ``hclk``, as AHB-Lite requires, within
                   ``hclk`` side of the register bridge    the AHB input budget (0 to 10 ns); the block does not
                                                           synchronize it. A transfer in the first ``hclk`` cycle
                                                           after the release is served.
=================  ======================================  ==========================================================

A core reset leaves every register at its reset value, so software must
enable the lanes and slots again. It does not affect the lane write sides,
and ``hresetn`` affects neither the register file nor the data path. In
scan shift mode the reset synchronizers pass their ports through, and the
reset ports are timed as inputs of the test clock (section 8).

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
views into ``build/views/blackbox`` with ``scripts/blackbox_views.py``.
``make views`` does the same, copies the Verilog modules beside them and
checks the PLL against the top's delivered abstract. The generator takes
the units, thresholds and operating conditions of each corner from the
kit's standard-cell Liberty, and the PLL's outline from the top's die and
core areas in its flow settings.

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

The PLL lies in the keep-out of section 6, on the die edge, and keeps one
row (3.78 um) from the top's cells on the north and south and eight sites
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
strap of its own net. ``make check-keepout-fail`` shows the check failing
on the PLL moved one site (0.48 um) west, off the die edge.

5 Software
==========

After reset, software sets ``FRAME_LEN``, ``DAC_CTRL`` and, for each slot,
``SLOT_RATE``, the phase steps, the coefficient words and ``SLOT_CTRL.LANE``.
It then enables the lanes in ``LANE_CTRL`` and waits until
``LANE_STATUS.UP`` shows them. Each slot starts on the first frame marker
after its ``ENABLE`` is set. To change R or the coefficients, software
clears ``ENABLE`` first. After a lane is marked ``UNFIT``, software writes
``LANE_CTRL.REALIGN``, which realigns all enabled lanes. Every slot's input
then takes zero words for at most 2 P + 2 L + 2 H_max + 16 core cycles
from the write's address phase, with P = 2^(``WINDOW`` + 6) the timer
period, L the frame length and H_max = 7: up to two timer periods of
tracking (specification, section 5.3), a search of one frame with its
hold, or of two frames and two holds when an early lane's marker passes
just before the search begins (section 5.4), and 16 cycles of bus crossing
and pipeline. With ``WINDOW`` = 2 and 16-word frames that is 574 cycles.

From release 2.1, software can set ``LANE_CTRL.AUTO_REALIGN`` with the
enables. A lane that then joins 1 to 7 words behind the running lanes, as
after its PHY locks again at a later phase, realigns all enabled lanes by
itself, with the same interruption as a ``REALIGN`` write. The lane's
``UNFIT`` bit stays set to show that this took place, and software clears
it by writing 1. An ``UNFIT`` bit with all other enabled lanes still up
means that the lane is more than 7 words off, and software handles it as
in release 2.0. A lane that shows ``SLIP``, for example after its clock
stopped and started again, is not placed again by itself: software clears
and sets its ``ENABLE`` bit, and the lane then joins, realigning the lanes
if it is late. With the bit at 0 the block behaves as release 2.0.

A realign, automatic or written, can end with a single lane up and the
others ``UNFIT`` when that lane is 8 or more words from them
(specification, section 5.4). Software then clears that lane's ``ENABLE``
and writes ``REALIGN`` to bring the others up.

6 Floorplan and keep-out
========================

The lane ports lie on the west edge, lanes 0 and 1 above the keep-out and
lanes 2 and 3 below it. The DAC ports lie on the east edge, the AHB-Lite
ports on the north edge, and ``core_clk`` and the test ports on the south
edge. The lane PHYs' PLL sits in a square keep-out on the block's west
edge, whose rules are given below.

=====================  ==============================================================
Rule                   Value
=====================  ==============================================================
place and size         a square of a fifth of the die height (1825.74 / 5 =
                       365.15 um), centred on the west edge and widened to the
                       next site and row: 0 to 365.28 um across, 729.54 to
                       1096.20 um up
cells                  none
routing                none on Metal1 to TopMetal1; the top's TopMetal2 supply
                       straps cross it
top's abstract         open on every layer but TopMetal2, stopping 0.5 um short
                       of the square's inner sides, since the rails and wells of
                       the rows beside it reach into it; TopMetal2 closed but
                       for the supply pins that cross it
contents               the PLL black box, ``lane_pll`` (section 4.1), checked by
                       ``make check-keepout``
=====================  ==============================================================

7 Power
=======

7.1 Supply pins and layers
--------------------------

The chip feeds the block at the top's TopMetal2 pins alone. The slots are
joined inside the block, from the TopMetal2 straps above their TopMetal1
pins. The table gives the supply pins and grid of each level.

=========  ==========================================  ===================================================
Level      Supply pins (VDD, VSS)                      Grid
=========  ==========================================  ===================================================
``dcss``   TopMetal2 straps, 6.0 um wide at a 60 um    Metal1 rails; TopMetal1 straps 4.0 um wide at a
           pitch, over the whole die and the           75.6 um pitch; TopMetal2 straps. Sign-off fed
           keep-out                                    90 TopMetal2 pin shapes of each rail in run 07.
``slot``   TopMetal1 straps, 4.0 um wide at a 37.8 um  Metal1 rails; TopMetal1 straps; Metal5 straps 2.0 um
           pitch                                       wide at a 15 um pitch over the SRAMs, joined to
                                                       their Metal4 supply pins. Sign-off fed 31
                                                       TopMetal1 pin shapes of each rail in run 06.
=========  ==========================================  ===================================================

7.2 IR drop
-----------

The specification limits the static IR drop to 3% per rail and shares it
as 1.5% in the partition and 1.5% in the top, because the drops of the two
levels add (specification, section 9.3). Sign-off computes each level with
ideal supplies at that level's own pins, so the top's figure counts from
its TopMetal2 pins and a cell in a slot sees the sum of both. The table
gives the results.

==================================  ==========  =====================  ==============================
Level                               Limit       Measured (%)           Source
==================================  ==========  =====================  ==============================
``slot``, from its TopMetal1 pins   1.5%        0.022                  sign-off, run 10
``dcss``, from its TopMetal2 pins   1.5%        0.157                  sign-off, runs 10 and 13
``slot``, release 2.0               1.5%        0.023                  sign-off, run 18
``dcss``, release 2.0               1.5%        0.083                  sign-off, run 18
==================================  ==========  =====================  ==============================

The chip's own drop to the block's TopMetal2 pins adds to these figures.
The hand-off leaves the chip 1.5% per rail, counted at the block's supply
pins. With it, a cell in a slot sees at most 1.5% + 0.157% + 0.022% =
1.68% per rail (runs 10 and 13), within the specification's 3%; in release
2.0, 1.5% + 0.083% + 0.023% = 1.61% (run 18).

8 Scan test
===========

The block has 24 scan chains, stitched during placement by clock domain,
each of at most 1,000 flops and none ending on the first stage of a
synchronizer. Each slot's four chains run between its own ``scan_in[0]`` to
``scan_in[3]`` and ``scan_out[0]`` to ``scan_out[3]``, which reach the top's
scan ports directly. The table gives the chains at the top's ports.

=====================  ====================================  ==================  ====================
``scan_in`` and        Chains                                Functional clock    Flops
``scan_out`` bits
=====================  ====================================  ==================  ====================
0 to 15                slot s on bits 4s to 4s + 3           ``core_clk``        487, 487, 487, 486
                                                                                 in each slot
16 to 19               write sides of lanes 0 to 3           ``lane0_clk`` to    412 each
                                                             ``lane3_clk``
20                     AHB subordinate and the ``hclk``      ``hclk``            89
                       side of the bridge
21 to 23               the top's core-clock flops            ``core_clk``        318, 318, 316
=====================  ====================================  ==================  ====================

The chains hold 1,947 flops in each slot and 2,689 in the top, 10,477 in
all. ``make check-scan-slot`` and ``make check-scan-dcss`` trace every chain
in the final database, and ``make scan-sim`` shifts through them in the
final netlist (verification plan, section 5). The table gives the top's
shift mode settings. The slot's constraints set the same clock, controls
and budgets on its own ports.

=====================  ==============================================================
Setting                Value
=====================  ==============================================================
``test_mode``,         1 (both 0 in functional mode)
``scan_en``
``core_clk``           40 ns (25 MHz), the only clock; the test clock multiplexers
                       drive the lane and ``hclk`` trees from it
clock uncertainty      0.20 ns for setup, 0.05 ns for hold
inputs                 0 to 10 ns after the core clock's mean arrival, a quarter of
                       the cycle, on every input: ``scan_in``, the reset ports and
                       the lane and AHB ports
outputs                0 to 10 ns on every output
drive and load         ``sg13g2_buf_4``, 10 fF
reset synchronizers    pass their ports through
clock gates            open
=====================  ==============================================================

9 Lane crossing results
=======================

The lane alignment relies on each Gray write pointer reaching its
synchronizer within B_p = 6.0 ns, with at most 1.5 ns between its bits
(specification, sections 5.2 and 7). The table gives flat timing's worst
bit of the worst lane in functional mode, on sign-off's extraction.

==================================  ==========  =========================  =========================  ================================
Figure                              Limit       Slow corner                Fast corner                Source
==================================  ==========  =========================  =========================  ================================
Gray pointer delay, launch clock    6.0 ns      0.40 ns                    0.16 ns                    flat timing, runs 10 and 13
pin to synchronizer D
Gray pointer spread over the five   1.5 ns      0.09 ns                    0.03 ns                    flat timing, runs 10 and 13
bits' arrivals
Release 2.0: Gray pointer delay     6.0 ns      0.81 ns                    0.29 ns                    in context, run 18
Release 2.0: Gray pointer spread    1.5 ns      0.45 ns                    0.14 ns                    in context, run 18
Release 2.1: Gray pointer delay     6.0 ns      0.41 ns                    0.16 ns                    in context, run 20
Release 2.1: Gray pointer spread    1.5 ns      0.05 ns                    0.02 ns                    in context, run 20
==================================  ==========  =========================  =========================  ================================

In release 2.0 lane 0's first scan chain ends on its Gray pointer's bit 0
register, whose net then also runs to ``scan_out[16]``; that bit sets
lane 0's delay and spread, and the other lanes stay within 0.41 and
0.05 ns at the slow corner (design review, F11). In release 2.1 a spare
buffer beside that register drives the scan-out branch, and lane 0 is
within 0.406 and 0.045 ns like the others.

Every testbench run checks that ``SLIP`` and ``UNFIT`` are clear at the end
of each section (verification plan, section 4). Sign-off's runs of the
testbench, in RTL simulation without delays, gave no slipped word
(run 10, and run 13 with the patched testbench of release 1.1). A lane may
be enabled before its PHY delivers a clock: it waits for its write pointer
to move and tracks for at least one full timer period from then on
(specification, section 5.3). Release 1.0 needs the lane clocks running
before the lanes are enabled.

10 Spare cells and metal-only changes
=====================================

From release 2.0 both levels carry spare cells in their base layers: 501
in each slot and 787 at the top, in clusters of one inverter, buffer,
NAND2, NOR2, AND-OR-invert, OR-AND-invert, multiplexer and exclusive-or,
some with a scan flip-flop (specification, section 8.4). Every logic cell
has each gate type within 150 um and a spare flop within 300 um.
``make views`` delivers each level's list, ``LEVEL_spares.csv``, which
gives for each spare and tie cell its instance (named by its cluster),
cell type and kind, location and orientation, and the tie net of each
input. The manifest
reads and hashes the lists with the other views.

A later functional fix uses these cells and changes metal and vias alone.
Such a change may rewire the spares' inputs and outputs and any signal net
on Metal1 to TopMetal1 (Metal1 to Metal4 inside a slot, whose abstract
leaves the layers above to the top), and must keep every cell, fill and tap
cell where it is, the supply grids and the clock trees. A spare gate's input
is freed by cutting it from its tie net; a tie net whose inputs are all
freed can stay. A spare flop is already clocked by a leaf of its level's
tree, with its reset, scan enable and scan input tied low: the change
connects its reset to the domain's reset and its scan pins into a chain or
leaves them tied. Its sign-off is configured as an ECO of its release with
``[frozen]`` ``keep`` holding ``base_layers`` (the same cells in the same
places, fill too), ``ports``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, the start database being the release's final DEF, and the
same locked limits.

10.1 Release 2.1
----------------

Release 2.1 is the first metal-only change: it adds the automatic realign
(specification, section 5.6) and moves lane 0's scan-out branch off its
Gray pointer net, in the top's spare cells, and keeps release 2.0's slot.
It followed the procedure above. The RTL change was synthesized as the
reference, the gates of the change were written by spare type in a logic
table, and a committed script chose the spares, repeated the long nets and
checked the patched release 2.0 netlist against the synthesis at every
register before the layout (``eco/r21_edits.tsv``). The layout rewired
release 2.0's final DEF and routed the changed nets with every other net
held, and sign-off judged it as an ECO of that DEF (run 20). The table
gives the record of the change.

==================================  ============================================================
Item                                Release 2.1
==================================  ============================================================
spares used                         19 of 787: 3 inverters, 3 buffers, 3 NAND2, 2 NOR2, 2
                                    AND-OR-invert, 1 OR-AND-invert, 3 multiplexers, 2 flops
spares left                         768 in 93 clusters
flops taken into use                two, each already a leaf of the ungated core clock tree;
                                    reset joined to the core reset, scan pins left tied, so
                                    the chains keep release 2.0's lengths and order
nets                                62 in the edit list: 19 new, 37 whose pins change, and 6
                                    that crossed a spare output that now drives; 66 by
                                    sign-off's count of nets whose wiring differs
layers and masks changed            Metal1 to Metal5, Via1 to Via4, TopVia1 and TopMetal1;
                                    no front-end layer, TopVia2 or TopMetal2
                                    (``dcss_changed_masks.tsv``)
cells added, removed, moved or      none; fill, taps, supply grids and clock trees as in
resized                             release 2.0
timing                              top setup +0.838 to +0.782 ns (slow corner, func), hold
                                    unchanged (+0.108 and +0.095 ns at the fast corner);
                                    lane 0's Gray spread 0.446 to 0.045 ns
==================================  ============================================================

The trigger crosses the slots from the aligner to the register file in one
wire, since no spare stands over the slots or in the spine, and its wire
has a rule 1.5 times as wide and three times as spaced as a plain one to
stay within its inverter's capacitance and slew limits. The spares taken
left four gaps in the lattice, listed below (``make r21-spares-check``).
Every other logic cell keeps each gate type within 150 um and a spare flop
within 300 um.

==========  ====================  =========================================  ================
Type        Spare taken           Logic cells beyond 150 um                  Largest distance
==========  ====================  =========================================  ================
inverter    ``spare_c06_inv``     187 cells at the east end of the spine     209.1 um
buffer      ``spare_c06_buf``     153 cells at the east end of the spine     205.5 um
buffer      ``spare_c17_buf``     58 cells west of the register file         187.0 um
a21oi       ``spare_c06_a21oi``   164 cells at the east end of the spine     206.9 um
==========  ====================  =========================================  ================

A later change in the same region takes the nearest spares of those types
from the next clusters.

11 Pins moved in the 150 MHz grade
==================================

Release 3.0, the 150 MHz grade, must keep the outline of each level and the
direction, use, layer, shape and place of every pin of release 2.1's
abstracts for the chip to take either grade, and ``make g150-pins`` allows
only the pins in the table below to differ.

=========  ========================  ==================================================
Level      Pin                       Reason
=========  ========================  ==================================================
none                                 no pin moved
=========  ========================  ==================================================

12 The 150 MHz grade
====================

Release 3.0 is the 150 MHz grade of the block: the core clock and the four
lane clocks run at 6.667 ns, ``hclk`` at 20 ns and scan shift at 40 ns, and
the function, ports, registers, outline, pins, supply pins and keep-out are
release 2.1's. A chip can take either grade without a change of its own
floorplan, since the pin check holds every pin of both abstracts to
release 2.1's (section 11). The views of each grade are kept apart as
below.

=================  ==========================  ===================================
Grade              Views                       Built by
=================  ==========================  ===================================
133 MHz, release   ``build/views_r21``         ``make signoff-r21``
2.1
150 MHz, release   ``build/views_g150``, the   ``make signoff``
3.0                manifest's first line
                   names the grade
=================  ==========================  ===================================

The GDS, netlists, Liberty, SPEF and SDC differ between the grades and must
not be mixed. The functional SDC of the grade defines ``core_clk`` and the
lane clocks at 6.667 ns and keeps every budget of section 2 in ns: lane
inputs 0.5 to 3.0 ns, DAC outputs 0 to 3.4 ns, AHB-Lite 0 to 10 ns. Inside
each slot the SRAMs' read ports are clocked ahead of the registers that
capture their data (specification, section 12.2), which the slot's timing
views already contain.

At 150 MHz each lane PHY must deliver one word per 6.667 ns on its
recovered clock, with the wander of section 9 (the bench moves a lane by
just under 2 words either way at 6.667 ns). The PHY's word outputs must
reach the block's ports between 0.5 and 3.0 ns after the block's mean
``lane_clk`` arrival, as at 133 MHz. The black-box PHY view of section 4.1,
with 0.90 to 2.60 ns of clock to output, still leaves 0.4 ns on each side,
because the budget is the same in ns; what the grade takes from the PHY is
the 0.833 ns shorter cycle of the aligner's read side, which the
specification's 7 T + B_p < 8 T still meets with 0.667 ns to spare. The
frame timer's 1024 core cycles last 6.83 us at 150 MHz, so software that
times a realign in microseconds must scale it by 133.33 / 150.


13 The single-port derivative
=============================

Release 4.0 is the single-port derivative of the 150 MHz grade: each slot
holds three single-port SRAM macros where release 3.0 held two two-port
macros and one single-port macro, and both levels are smaller. The
function, registers, clocks, budgets and port names are release 3.0's, so
software and the timing of every interface stay as sections 2 to 5 give
them. What changes for the chip is the outline, the pin places and the
power, as the table below gives (pin check, ``make sp-pins``).

=================  ======================  ======================  ==================================
Item               Release 3.0             Release 4.0             Note
=================  ======================  ======================  ==================================
top outline        3651.36 x 1825.74 um    3515.04 x 1757.70 um    6.18 mm2 against 6.67 mm2
slot outline       1189.44 x 876.96 um     1095.36 x 842.94 um     inside the top, no chip change
PLL keep-out       365.15 um square        351.54 um square        a fifth of the west edge, centred
west lane pins     453.18 to 1364.58 um    425.88 to 1323.84 um    112 pins, same order and layers,
                                                                   20 um clear of the keep-out
south pins         385.44 to 3603.36 um    372.00 to 3465.60 um    52 pins, same order and layers
east DAC pins      875.70 to 1010.94 um    841.68 to 976.92 um     29 pins, same order and layers
north AHB pins     3231.84 to 3630.24 um   3074.40 to 3493.92 um   92 pins, same order and layers
top supply straps  90 VDD and 90 VSS       87 VDD and 87 VSS       TopMetal2, same pitch
workload power     121.6 mW                108.9 mW                with four slots at 22.57 mW each
=================  ======================  ======================  ==================================

Every pin keeps its edge, its layer and its place in the order along the
edge, so a chip route built for release 3.0 keeps its topology and only
its lengths change. The PLL must fit the smaller keep-out: the PLL's
black-box view of the derivative is drawn 348.00 x 343.98 um, and a PLL of
release 3.0's view (361.44 x 359.10 um) does not fit it. The views of each
release are kept apart as below; the GDS, LEF, netlists, Liberty, SPEF and
SDC of the derivative must not be mixed with the grade's.

=================  ==========================  ===================================
Release            Views                       Built by
=================  ==========================  ===================================
2.1, 133 MHz       ``build/views_r21``         ``make signoff-r21``
3.0, 150 MHz       ``build/views_g150``        ``make signoff-r30``
4.0, single-port   ``build/views_sp``, the     ``make signoff-r40``
derivative         manifest's first line
                   names the derivative
=================  ==========================  ===================================

14 The low-power revision
=========================

Release 5.0 is the low-power revision of the 150 MHz grade: release 3.0's
levels, outlines, macros, pins, clocks, budgets, registers and function,
with the slot's registers clocked through clock gates (specification,
section 14). It is a drop-in for release 3.0: the same outline and pins
(``make lp-pins`` compares every pin's name, direction, use, layer, shape
and place with release 3.0's), the same timing views' ports and arcs, and
lower power. Software sees no change; a slot's registers and their reset
values, the latency table and the output words are release 2.1's, bit for
bit (latency check and lockstep bench, verification plan 4.8).

The views of each release are kept apart as below; the GDS, LEF,
netlists, Liberty, SPEF and SDC of the revision must not be mixed with
those of release 3.0, whose slot holds no clock gates and whose power
figures differ.

=================  ==========================  ===================================
Release            Views                       Built by
=================  ==========================  ===================================
3.0, 150 MHz       ``build/views_g150``        ``make signoff-r30``
4.0, single-port   ``build/views_sp``          ``make signoff-r40``
5.0, low-power     ``build/views_lp``, the     ``make signoff``
revision           manifest's first line
                   names the revision
=================  ==========================  ===================================

15 Pins moved in the low-power revision
=======================================

Release 5.0 keeps every pin of release 3.0's abstracts, and ``make
lp-pins`` allows only the pins in the table below to differ.

=========  ========================  ==================================================
Level      Pin                       Reason
=========  ========================  ==================================================
none                                 no pin moved
=========  ========================  ==================================================

16 Release 5.1
==============

Release 5.1 is release 5.0 with three mends of its RTL (specification,
section 15). It is a drop-in for release 5.0: the same outlines, pins
(``make r51-pins`` compares every pin's name, direction, use, layer, shape
and place with release 5.0's), clocks, budgets and registers. Software
sees three changes, each now as the interface document gives it: after a
group alignment or a join the slots receive the lane's word at frame
position 1, a coefficient access in the first cycles after ``cfg_enable``
falls is served at its address, and a lane reset sets no flag and
disturbs no other lane whatever its skew against ``core_clk``.

The views of each release are kept apart as below.

=================  ==========================  ===================================
Release            Views                       Built by
=================  ==========================  ===================================
5.0, low-power     ``build/views_lp``          ``make signoff-r50``
revision
5.1                ``build/views_r51``, the    ``make signoff``
                   manifest's first line
                   names the release
=================  ==========================  ===================================

17 Pins moved in release 5.1
============================

Release 5.1 keeps every pin of release 5.0's abstracts, and ``make
r51-pins`` allows only the pins in the table below to differ.

=========  ========================  ==================================================
Level      Pin                       Reason
=========  ========================  ==================================================
none                                 no pin moved
=========  ========================  ==================================================
