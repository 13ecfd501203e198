.. ==========================================================================
.. interface.rst: ports, registers and behaviour at the ports
.. ==========================================================================

==============================
Rocroi-DCSS interface
==============================

1 Overview
==========

Rocroi-DCSS (module ``dcss``) receives four lane streams, each on its own
recovered clock, and returns one stacked complex stream for the DAC on the
core clock. Software sets it up over AHB-Lite. Four copies of the user-slot
partition (module ``slot``, instances ``u_slot0`` to ``u_slot3``) each pick
one aligned lane, tune and filter one user channel and move it to its output
frequency. This document gives every port and register of both levels and
the outcome wherever two requests can meet. The arithmetic of the slot and
the alignment rules are given in the specification, sections 4 and 5.

2 Clocks and resets
===================

The block has six clocks and six active-low resets, one for each clock
domain. Each reset is asserted asynchronously, but a lane reset enters the
lane's read state on ``core_clk`` in step with that clock (section 8.3).
The table below lists them.

==================  ========  =======  ===================================================
Port                Period    Edge     Notes
==================  ========  =======  ===================================================
``core_clk``        7.5 ns    south    main clock, also the slot's clock port
``lane0_clk`` to    7.5 ns    west     one recovered clock per lane, asynchronous to all
``lane3_clk``                          others
``hclk``            20 ns     north    AHB-Lite clock, asynchronous to all others
``core_rst_n``      --        south    released through a two-stage synchronizer
``lane0_rst_n`` to  --        west     released through a two-stage synchronizer on its
``lane3_rst_n``                        lane clock; asserted and released through another
                                       on ``core_clk`` for the lane's read state
``hresetn``         --        north    released synchronously to ``hclk`` by the fabric
==================  ========  =======  ===================================================

In scan shift mode (``test_mode`` = 1) every clock tree is driven from
``core_clk`` and every reset synchronizer passes its reset port through.

3 Top-level ports
=================

3.1 Lane ports
--------------

Each lane N (0 to 3) has the following ports, sampled on the rising edge of
``laneN_clk``.

=================  =====  =====  ===========================================================
Port               Dir    Bits   Description
=================  =====  =====  ===========================================================
``laneN_i``        in     12     in-phase sample, two's complement
``laneN_q``        in     12     quadrature sample, two's complement
``laneN_frame``    in     1      frame marker, high on the first word of each frame
``laneN_valid``    in     1      word valid; a word with valid low is stored as zero
=================  =====  =====  ===========================================================

A lane word is written into the lane's buffer on every lane clock edge while
the lane is out of reset. A word with ``laneN_valid`` low is stored as I = 0,
Q = 0 and frame = 0, so that the buffer advances by exactly one word per
lane clock cycle. Frame markers repeat every ``FRAME_LEN`` words and lie on
the same word index of all four lanes at the front-end die. Their arrival at
the block differs by up to 6 words between lanes (skew), and each lane's
phase moves by up to 2 words either way about its mean (wander).

3.2 DAC ports
-------------

The stacked output is registered on ``core_clk``.

=================  =====  =====  ===========================================================
Port               Dir    Bits   Description
=================  =====  =====  ===========================================================
``dac_i``          out    14     in-phase stacked sample, two's complement
``dac_q``          out    14     quadrature stacked sample, two's complement
``dac_valid``      out    1      high when the sample holds the output of a running slot
=================  =====  =====  ===========================================================

3.3 AHB-Lite ports
------------------

The AHB-Lite subordinate runs on ``hclk``. ``hburst``, ``hprot`` and
``hmastlock`` are not used and have no ports; every beat is taken as a
single transfer.

=================  =====  =====  ===========================================================
Port               Dir    Bits   Description
=================  =====  =====  ===========================================================
``hsel``           in     1      subordinate select
``haddr``          in     16     byte address
``htrans``         in     2      IDLE, BUSY, NONSEQ, SEQ
``hwrite``         in     1      write when high
``hsize``          in     3      only 2 (word) is accepted
``hwdata``         in     32     write data, in the data phase
``hready``         in     1      previous transfer complete
``hreadyout``      out    1      low to insert a wait state
``hresp``          out    1      0 OKAY, 1 ERROR
``hrdata``         out    32     read data
=================  =====  =====  ===========================================================

3.4 Test ports
--------------

The test ports lie on the south edge with ``core_clk``.

=================  =====  =====  ===========================================================
Port               Dir    Bits   Description
=================  =====  =====  ===========================================================
``test_mode``      in     1      1 in scan shift mode, 0 in functional mode
``scan_en``        in     1      scan shift enable
``scan_in``        in     24     chain inputs: 0 to 15 slot chains (4 per slot, slot s on
                                 4s to 4s+3), 16 to 19 lane 0 to 3, 20 ``hclk``, 21 to 23
                                 top ``core_clk`` chains
``scan_out``       out    24     chain outputs, numbered as ``scan_in``
=================  =====  =====  ===========================================================

4 Slot ports
============

The slot has one clock, ``core_clk``, and one reset, ``rst_n``, which the top
drives from its synchronized core reset. All ports face the spine. Inputs
are registered inside the slot, and outputs leave from registers.

==================  =====  =====  ==========================================================
Port                Dir    Bits   Description
==================  =====  =====  ==========================================================
``core_clk``        in     1      core clock
``rst_n``           in     1      synchronized core reset, active low
``test_mode``       in     1      scan shift mode
``scan_en``         in     1      scan shift enable
``scan_in``         in     4      chain inputs
``scan_out``        out    4      chain outputs
``in_i``            in     12     selected lane word, I
``in_q``            in     12     selected lane word, Q
``in_frame``        in     1      selected lane word, frame marker
``out_i``           out    16     slot output, I
``out_q``           out    16     slot output, Q
``cfg_enable``      in     1      slot enable (``SLOT_CTRL.ENABLE``)
``cfg_rate``        in     5      decimation factor R, 2 to 16 (``SLOT_RATE``)
``cfg_down_freq``   in     32     down NCO phase step (``DOWN_FREQ``)
``cfg_up_freq``     in     32     up NCO phase step (``UP_FREQ``)
``coef_req``        in     1      coefficient access request, one cycle; requests may
                                  come in consecutive cycles
``coef_write``      in     1      write when high, with ``coef_req``
``coef_addr``       in     8      coefficient word address, with ``coef_req``
``coef_wdata``      in     32     write data, with ``coef_req``
``coef_ack``        out    1      access done, one cycle, exactly 3 cycles after each
                                  served ``coef_req``; none for an ignored one
``coef_rdata``      out    32     read data, valid with ``coef_ack``
``stat_running``    out    1      slot started: high from the cycle after the input register
                                  holds x[0] until after ``cfg_enable`` falls (section 5.2)
``stat_clip``       out    1      one-cycle pulse when a saturation in the slot clips, within
                                  D_slot + 1 cycles of the input sample of the cycle to which
                                  the clipped value belongs (specification, section 4; d[f]
                                  belongs to the last cycle of frame f + 1)
==================  =====  =====  ==========================================================

The ``cfg_`` inputs are static while the slot runs, except the two phase
steps (section 7.3). ``coef_req`` is ignored while ``cfg_enable`` is high,
and the top never raises it then. A request in a cycle in which
``cfg_enable`` is low is served at its address, also in the first cycles
after ``cfg_enable`` falls, while the filters still finish their frame.

5 Data path timing
==================

5.1 Lane to slot
----------------

A lane word is read from its buffer on the aligner's fixed schedule, one
word per core cycle, into the crossbar's select register, and from there into
the slot's input register. The latency from the lane clock edge that writes a
word to the core clock edge that loads it into a slot's input register is
at most 8 core cycles for the latest lane of the last group alignment, and
at most 8 cycles plus the lane's skew behind that lane for the others. The
running lanes keep the timing of their last group alignment, so a lane that
joins later, holding h words (h at most 7), has a latency of at most 8 + h
cycles (specification, section 5.4). Because all lanes leave aligned, a
user moved from one lane to another keeps its sample timing.

5.2 Slot
--------

Let the slot's input register hold sample x[n] in core cycle c. The slot's
output register then holds z[n] in cycle c + 40 (D_slot = 40), for every n
and every R, where z is defined in the plan, section 4. Sample n = 0 is the
first word with the frame marker set that the slot receives after
``cfg_enable`` rises. Before that the slot outputs zero. When ``cfg_enable``
is low in cycle k after a run, ``stat_running`` is low from cycle k + 2, the
output register holds the run's next samples z[n] up to cycle k + 3, and it
is zero from cycle k + 4.

5.3 Slot to DAC
---------------

The DAC output register holds, in cycle c + 4, the stacked sum of the four
slot outputs of cycle c. With k = ``DAC_CTRL.SHIFT`` and s the 18-bit sum of
the four slots' I (or Q) outputs, the DAC sample is sat14(s) for k = 0 and
sat14(floor((s + 2^(k-1)) / 2^k)) otherwise, where sat14 limits to -8192 ..
8191. ``dac_valid`` in cycle c + 4 is high when ``stat_running`` of any slot
was high in cycle c. A saturation of the DAC sample raises no flag. A write
of ``DAC_CTRL`` acts on the DAC output within 8 core cycles after the write
completes; the exact cycle is not specified.

6 AHB-Lite transfers
====================

6.1 Normal operation
--------------------

The subordinate accepts single word transfers (``hsize`` = 2, ``haddr[1:0]``
= 0). IDLE and BUSY transfers complete with OKAY and no wait state. Every
NONSEQ or SEQ transfer to a register or a coefficient word crosses to the
core domain through a four-phase request and acknowledge handshake and
completes with wait states. At the rated clocks (``hclk`` 20 ns,
``core_clk`` 6.667 or 7.5 ns) a register transfer has at most 9 wait
states and a coefficient word, which the slot acknowledges 3 core cycles
after its request, at most 11. These bounds count two to three cycles of
the receiving clock for each synchronizer and a transfer that follows the
previous one at once, whose request waits for the previous acknowledge to
fall. A transfer that starts in the first 7 ``hclk`` cycles after
``hresetn`` rises is held until the seventh (section 8.2) and has at most
12 wait states, or 14 for a coefficient word. A transfer with more wait
states than these has hung. ERROR is given as the two-cycle response of
the AHB-Lite protocol and leaves every register unchanged.

6.2 Transfers that end with ERROR
---------------------------------

The following transfers end with ERROR and change nothing.

===================================================  ==============================================
Transfer                                             Where it is decided
===================================================  ==============================================
``hsize`` other than 2, or ``haddr[1:0]`` not 0      ``hclk`` side, without crossing
address outside the register map                     ``hclk`` side, without crossing
any transfer while the core domain is in reset       ``hclk`` side (section 8.1)
write of ``SLOT_RATE`` while that slot is enabled    core side
write of ``SLOT_RATE`` with bits 4:0 not 2 to 16     core side
read or write of a coefficient word while that slot  core side
is enabled
write of ``FRAME_LEN`` with bits 15:0 below 16       core side
===================================================  ==============================================

Writes to read-only registers and fields are ignored and end with OKAY.
The range checks look at the field alone, and the other bits of the word
are ignored: 0x0001_0010 written to ``FRAME_LEN`` sets a length of 16, and
0x0001_0000 ends with ERROR.

7 Registers
===========

7.1 Register map
----------------

All registers are 32 bits wide and lie in the core domain. Addresses are
byte addresses. Slot s (0 to 3) has its registers at 0x0100 + 0x20 s and its
coefficient words at 0x1000 + 0x400 s.

==========  ================  ======  ============  ==========================================
Address     Name              Access  Reset         Description
==========  ================  ======  ============  ==========================================
0x0000      ``ID``            RO      0x0DC5_0001   block identifier and version
0x0004      ``LANE_CTRL``     RW      0x0000_0040   lane enables, window, realign command,
                                                    automatic realign (release 2.1)
0x0008      ``LANE_STATUS``   RO/W1C  0x0000_0000   lane state and sticky flags
0x000C      ``FRAME_LEN``     RW      0x0000_0400   frame length in words, 16 to 65535
0x0010      ``DAC_CTRL``      RW      0x0000_0002   DAC output shift
0x01s0      ``SLOT_CTRL``     RW      0x0000_0000   slot enable and lane select
0x01s4      ``SLOT_RATE``     RW      0x0000_0002   decimation factor R
0x01s8      ``DOWN_FREQ``     RW      0x0000_0000   down NCO phase step
0x01sC      ``UP_FREQ``       RW      0x0000_0000   up NCO phase step
0x01s0+10h  ``SLOT_STATUS``   RO/W1C  0x0000_0000   running and clip flags
0x1000 +    ``COEF[w]``       RW      undefined     coefficient word w, 0 to 255
0x400 s +
4 w
==========  ================  ======  ============  ==========================================

In the table, 0x01s0 stands for 0x0100 + 0x20 s; slot 1's ``SLOT_RATE`` is
at 0x0124 and its ``SLOT_STATUS`` at 0x0130. Every other address in
0x0000 to 0x1FFF and every address from 0x2000 up is outside the map.

7.2 Lane registers
------------------

The fields of the lane registers are given below. Reserved bits read 0.

===============  ======  =======  ========================================================
Register         Bits    Access   Field
===============  ======  =======  ========================================================
``LANE_CTRL``    3:0     RW       ``ENABLE``: lane N takes part in alignment when bit N is 1
``LANE_CTRL``    7:4     RW       ``WINDOW``: fill tracking window of 2^(WINDOW + 6) cycles,
                                  at least the lanes' wander period; written only while
                                  no lane is ``BUSY``
``LANE_CTRL``    8       WO       ``REALIGN``: writing 1 realigns all enabled lanes; reads 0
``LANE_CTRL``    9       RW       ``AUTO_REALIGN`` (release 2.1), reset 0: when 1, a lane
                                  that joins with its marker 1 to 7 words after the running
                                  lanes' realigns all enabled lanes as ``REALIGN`` does
``LANE_STATUS``  3:0     RO       ``UP``: lane N is aligned and delivers words
``LANE_STATUS``  7:4     RO       ``BUSY``: lane N is enabled and waits for its write
                                  pointer to move, tracks its fill or waits for its marker;
                                  a joining lane that finds no marker stays ``BUSY``, and a
                                  lane marked ``UNFIT`` that stays down is not ``BUSY``
``LANE_STATUS``  11:8    W1C      ``UNFIT``: lane N could not join the running frame timing
``LANE_STATUS``  15:12   W1C      ``SLIP``: lane N's fill left its window or a marker was out
                                  of place while it was up
``FRAME_LEN``    15:0    RW       frame length in words
``DAC_CTRL``     2:0     RW       ``SHIFT``: right shift k of the stacked sum (section 5.3)
===============  ======  =======  ========================================================

A write of ``FRAME_LEN`` takes effect at the end of the common frame in
which the core does it, so that frame keeps its old length and the next
one has the new length. While no lane is up it takes effect at once, and
the next alignment uses it. The front-end die must start its frames of the
new length with that next frame, so the write must fall within the last
frame of the old length at the select registers, which lag the lane ports
by the latency of section 5.1. Lanes whose markers do not follow the new
length set ``SLIP`` (section 8.6), and a realign command aligns them at
the new length. The common frame is defined in the specification, section
5.4.

7.3 Slot registers
------------------

The fields of each slot's registers are given below.

================  ======  =======  ========================================================
Register          Bits    Access   Field
================  ======  =======  ========================================================
``SLOT_CTRL``     0       RW       ``ENABLE``: slot runs when 1
``SLOT_CTRL``     5:4     RW       ``LANE``: aligned lane that feeds the slot
``SLOT_RATE``     4:0     RW       R, 2 to 16
``DOWN_FREQ``     31:0    RW       down NCO phase step, 2^32 per core cycle is 133 MHz
``UP_FREQ``       31:0    RW       up NCO phase step
``SLOT_STATUS``   0       RO       ``RUNNING``: the slot has started
``SLOT_STATUS``   1       W1C      ``CLIP``: a saturation in the slot has clipped
``COEF[w]``       15:0    RW       decimating filter tap w (w < 2R), two's complement
``COEF[w]``       31:16   RW       interpolating filter tap w in polyphase order (w < 2R)
================  ======  =======  ========================================================

A write of ``LANE`` takes effect on the next word that the select register
loads, so a running slot continues on the new lane without a restart. A
write of ``DOWN_FREQ`` or ``UP_FREQ`` to a running slot takes effect within
8 core cycles after the write completes, for the sample in the slot's input
register (``DOWN_FREQ``) or in its output register (``UP_FREQ``), with
continuous phase; the exact cycle is not specified. Clearing ``ENABLE``
stops the slot and clears all its filter, integrator, comb, phase and
rate-counter state at once; when the slot is enabled again it starts on the
next frame marker, and delay-line words not yet written since that start
count as zero.

8 Outcomes where requests meet
==============================

8.1 Core reset
--------------

While ``core_rst_n`` is low, the core domain, the register file, every
slot and the read sides of all lane buffers are held in reset, and the DAC
outputs are zero. The ``hclk`` side sees the core reset state through a
synchronizer. A transfer that starts while ``core_rst_n`` is low, or within
4 ``hclk`` cycles after it rises, ends with ERROR; one that starts 8 or more
``hclk`` cycles after it rises is served. The core side signals that it is
ready 6 core cycles after its reset synchronizer releases. Between those times either outcome
can occur. A transfer that is waiting for the core when the core reset
asserts ends with ERROR if the core has not yet done it, and with OKAY if the
core did it before the reset; the order is free, and both outcomes leave
every register at its reset value. After a core reset every register holds its reset
value, so software must enable the lanes and slots again. The lane write
sides are not affected.

8.2 Fabric reset
----------------

While ``hresetn`` is low, the AHB subordinate and the ``hclk`` side of the
bridge are held in reset and ``hreadyout`` is high with ``hresp`` OKAY. The
register file and the data path are not affected. A transfer that had
crossed to the core domain when ``hresetn`` fell is either done completely
or not at all; the held address and data are not cleared by the reset, so a
register is never written with a partial value. A transfer in the first
``hclk`` cycle after ``hresetn`` rises is accepted and served. It crosses to
the core no earlier than 7 ``hclk`` cycles after the release, so that a late
acknowledge of a transfer cut short by the reset is never taken for its
own; it only has more wait states.

8.3 Lane reset
--------------

While ``laneN_rst_n`` is low, lane N's write side is held at its first
entry and writes no word. The lane's read state on ``core_clk`` enters
reset through a two-stage synchronizer, in step with ``core_clk``, two or
three core cycles after ``laneN_rst_n`` falls, and from then
``LANE_STATUS.UP[N]`` is 0. From the fall on, the lane sets neither
``SLIP`` nor ``UNFIT`` and starts no realign, and the crossbar reads it as
zero from the second core clock edge after the fall at the latest; a word
read before that is one that the lane wrote. No other lane or slot is
affected. When the reset ends and the lane is enabled, it tracks its fill
and joins the running frame timing of the lanes that are up, at the same
latency that it would have had at a common alignment, as in the plan,
section 5.4. A slot fed by the lane keeps running on zero words meanwhile.

8.4 Coefficient and rate access to a running slot
-------------------------------------------------

A read or write of ``COEF[w]``, or a write of ``SLOT_RATE``, while that
slot's ``ENABLE`` is 1 ends with ERROR and changes nothing, because the
slot's coefficient memory is read every core cycle while it runs and its
coefficients were written for the current R. Writes of the other registers
are accepted at any time.

8.5 Settings written while a slot starts
----------------------------------------

A write that sets ``ENABLE`` takes effect on the first frame marker that the
slot's input register receives after the write; a marker already in the
pipeline between the select register and the slot does not start it.

8.6 A lane that stops, slips or joins late
------------------------------------------

A lane whose words arrive outside its fill window, or whose marker appears
where the common frame position has none (or is missing where it has one),
sets ``LANE_STATUS.SLIP[N]`` and stays up; software decides whether to
realign. A lane that cannot join the running frame timing within the
holding limit of the plan sets ``UNFIT[N]`` and stays down until a realign
command, a change of its enable or a lane reset. A lane whose PHY stops
sending valid words delivers zero words and, when its markers stop,
``SLIP[N]``.

In release 2.1, with ``LANE_CTRL.AUTO_REALIGN`` = 1, a lane that is marked
``UNFIT`` because its marker comes 1 to 7 words after the running lanes'
also realigns all enabled lanes. They are down from the third cycle after
the lane finds its marker, as after a ``REALIGN`` write, and come up
together, with ``UNFIT[N]`` still set. A lane that is more than 7 words
late or early, or that finds no marker, starts no such realign, and the
running lanes stay up. A ``REALIGN`` write that meets the automatic
realign adds no second one (specification, section 5.6).

A lane whose clock stops stays up and sets ``SLIP[N]``. When the clock
starts again, whatever the phase of its words, the lane stays up, is not
placed again and starts no realign. It joins again once software clears
and sets its ``ENABLE`` or resets it, as in section 8.3.

8.7 Register accesses from AHB and the data path
------------------------------------------------

Each register is written only by the bridge. ``LANE_STATUS`` and
``SLOT_STATUS`` flags that are set by the data path in the same cycle as a
write of 1 clears them stay set.
