.. ==========================================================================
.. plan.rst: specification, floorplan and clocking of Rocroi-DCSS
.. ==========================================================================

==============================
Rocroi-DCSS specification
==============================

1 Design
========

Rocroi-DCSS is the digital channel-stacking switch of a satellite
outdoor-unit chip, built in IHP SG13G2 at 133 MHz. A companion front-end die
digitizes a tuner-selected slice of each of four LNB inputs and sends it over
a serial lane. A receive PHY per lane, outside the block, delivers 26-bit
words (12-bit I and Q, frame marker, valid) on its own recovered clock.
Four user slots each select one lane, tune to one user channel, filter it to
its bandwidth and move it to the user's output frequency. The four slot
outputs are summed into one stacked output for the DAC.

The block is one top level (``dcss``) holding four instances of one hardened
partition (``slot``). Every slot takes one complex sample per core cycle and
returns one per core cycle, for channels 3 to 27 MHz wide. Ports and
registers are given in the Rocroi-DCSS interface document.

2 Clocks and modes
==================

The following table lists the clock domains and the logic in each.

===================  ===========  ================================================================
Clock                Period       Logic
===================  ===========  ================================================================
``core_clk``         7.5 ns       buffer read sides, aligner, crossbar, register file, stacking
                                  adder, all four slots
``lane0_clk`` to     7.5 ns       lane N write side: buffer entries and Gray write pointer
``lane3_clk``
``hclk``             20 ns        AHB-Lite subordinate and the ``hclk`` side of the bridge
===================  ===========  ================================================================

The 150 MHz grade (release 3.0) runs the core and lane clocks at 6.667 ns,
as section 12 gives. The lane clocks have the core clock's frequency but an
unknown, wandering phase, so every lane-to-core path is a clock-domain crossing. The block has
two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In
``shift`` (25 MHz, 40 ns) both are 1, and test clock multiplexers drive the
lane and fabric trees from ``core_clk``.

3 Top-level data flow
=====================

Data flows from the west edge to the east edge. The top holds the units
below.

=====================  ======================================================================
Unit                   Function
=====================  ======================================================================
``lane_buffer`` (x4)   writes every lane word into a 16-entry buffer at the lane clock, with
                       no input register, and keeps a 5-bit Gray write pointer
``lane_aligner``       synchronizes the write pointers, places each lane's read pointer,
                       aligns the frame markers and checks fill and markers
``input_crossbar``     for each slot, reads the selected lane's entry at its read pointer
                       into one select register
``ahb_registers``      AHB-Lite subordinate, four-phase bridge and the core-domain register
                       file
``stack_adder``        spine register, two adder stages, rounding, saturation and the DAC
                       output register
=====================  ======================================================================

4 Slot arithmetic
=================

4.1 Notation
------------

All arithmetic is on two's complement integers. ``a >> b`` is an arithmetic
right shift (floor of a / 2^b). ``wrap_W(a)`` is a reduced to W bits,
interpreted as signed. ``satB(a)`` limits a to -2^(B-1) .. 2^(B-1) - 1. The
rounding used everywhere is round half up: ``rnd(a, b) = (a + 2^(b-1)) >> b``
for b > 0, and ``rnd(a, 0) = a``. The sum a + 2^(b-1) is formed one bit wider
than a, so it never wraps before the saturation. A saturation that changes its argument
clips and raises ``stat_clip`` for one cycle.

Time n counts core cycles from the slot's start. The slot's input sample is
x[n] (xi, xq, 12 bits each), with x[0] the frame-marker word that starts the
slot. Every state of the slot is zero at n = 0, and samples at negative
indices are zero. N is the CIC order, a design parameter (section 10), and R
(2 to 16) is ``SLOT_RATE``.

4.2 Numerically controlled oscillators
--------------------------------------

Each NCO has a 32-bit phase accumulator that is zero at the start:
theta_d[n] = (n F_d) mod 2^32 and theta_u[n] = (n F_u) mod 2^32, with
F_d = ``DOWN_FREQ`` and F_u = ``UP_FREQ``. The phase index is the top 10
bits, m = theta >> 22. The sine and cosine come from a quarter-wave table of
256 entries of 14 bits:

    Q[j] = floor(8191 sin(2 pi (j + 0.5) / 1024) + 0.5),  j = 0 .. 255

    S[m] = Q[m]          for m = 0 .. 255
           Q[511 - m]    for m = 256 .. 511
           -Q[m - 512]   for m = 512 .. 767
           -Q[1023 - m]  for m = 768 .. 1023

    C[m] = S[(m + 256) mod 1024]

The half-step offset makes the four quadrants exact mirror images, so the
table needs no entry for zero or full scale. The table lies in the package
``dcss_tables_pkg``, which the model's table generator writes.

4.3 Down mixer
--------------

With c = C[m_d[n]] and s = S[m_d[n]], the down mixer gives the 16-bit
sample

    mi[n] = sat16(rnd(xi c + xq s, 10))
    mq[n] = sat16(rnd(xq c - xi s, 10))

which is x[n] multiplied by exp(-j theta_d), with a gain of about 8.

4.4 CIC decimator
-----------------

The decimator has N integrators at the full rate and N combs at 1/R of it,
with M = 1. Its registers are sized for the largest R, W = 16 + 4N bits
(register growth N log2 R for R = 16, in "Optimized Design of CIC Decimator
using Embedded LUTs of FPGA for Wireless Communication Systems", section
CIC Decimators). So that every R uses the full width, the input is shifted
left by G(R) = 4N - b(R), where b(R) is the smallest b with 2^b >= R^N. The
gain from input to the top 16 bits is then R^N / 2^b(R), between 1/2 and 1;
the rest is folded into the decimating filter's taps.

Each stage j (1 to 2N, integrators first) discards B_j low bits of the
full-precision value, following Hogenauer's pruning rule for R = 16, M = 1,
16 input bits and 16 output bits. The output stage discards B_(2N+1) =
W - 16. With a_0[n] = wrap_W(m[n] 2^G(R)) and B_0 = 0:

    integrator j = 1 .. N:
      a_j[n] = wrap_(W - B_j)( a_j[n-1] + (a_(j-1)[n] >> (B_j - B_(j-1))) )

    decimation, i >= 0:
      s_0[i] = a_N[i R + R - 1]

    comb k = 1 .. N, stage j = N + k:
      t_k[i] = s_(k-1)[i] >> (B_j - B_(j-1))
      s_k[i] = wrap_(W - B_j)( t_k[i] - t_k[i-1] )

    output:
      c[i] = sat16(rnd(s_N[i], W - 16 - B_2N))

for I and Q alike. The following table gives B_j for each N that the design
accepts. The order is set to N = 3 (section 10).

===  ====  ====================================================
N    W     B_1 .. B_2N, B_(2N+1)
===  ====  ====================================================
3    28    1, 4, 7, 8, 9, 10, 12
4    32    1, 4, 7, 10, 11, 12, 13, 14, 16
5    36    0, 4, 8, 10, 13, 14, 15, 16, 17, 17, 20
6    40    0, 4, 8, 11, 13, 16, 17, 18, 19, 20, 20, 21, 24
===  ====  ====================================================

Because G(R) places every R at the top of the registers, the pruning that
the rule sets for R = 16 costs no more than half an output LSB of noise at
any R.

4.5 Channel filters and their schedule
--------------------------------------

The two channel filters share the coefficient memory: word w holds the
decimating tap hd[w] in bits 15:0 and the interpolating tap g[w] in bits
31:16, both signed with 15 fraction bits. Time is divided into frames of 2R
cycles: frame f spans n = 2Rf .. 2Rf + 2R - 1. In cycle k of every frame
(k = 0 .. 2R - 1) the slot reads word k once and both filters use it. The
CIC output c[i] belongs to cycle n = iR + R - 1, so frame f delivers
c[2f] and c[2f + 1].

The decimating filter computes, during frame f + 1,

    d[f] = sat16(rnd( sum_(k=0..2R-1) hd[k] c[2f + 1 - k], 15 ))

for I and Q, so it has 2R taps and decimates by 2. The interpolating filter
computes, during frame f + 2, two outputs from the decimator's outputs:

    e[2f + p] = sat16(rnd( sum_(j=0..R-1) g[pR + j] d[f - j], 15 )),  p = 0, 1

so words 0 .. R-1 hold phase 0 and words R .. 2R-1 phase 1 of a 2R-tap
interpolating filter h_u (h_u[2j + p] = g[pR + j]). Output e[i] belongs to
cycle n = (i + 5) R - 1. The accumulators are 37 bits wide, which holds 32
products of 16 by 16 bits. Delay-line words that have not been written since
the start count as zero.

4.6 CIC interpolator
--------------------

The interpolator runs at full width, Wu = 16 + 4(N - 1) bits, with no
pruning, because an error inside its integrators would be summed without
bound. Its gain R^(N-1) is taken out by a right shift of Su(R) bits, the
largest Su with 2^Su <= R^(N-1); the rest is folded into the interpolating
taps. Rounding down the shift keeps the residual gain at or below 1, so that
it fits into taps of 15 fraction bits. With q_0[i] = e[i]:

    comb k = 1 .. N:          q_k[i] = wrap_Wu( q_(k-1)[i] - q_(k-1)[i-1] )
    zero insertion:           v_0[n] = q_N[i] if n = (i + 5) R - 1, else 0
    integrator k = 1 .. N:    v_k[n] = wrap_Wu( v_k[n-1] + v_(k-1)[n] )
    output:                   u[n]   = sat16(rnd(v_N[n], Su(R)))

4.7 Up mixer and slot output
----------------------------

With c = C[m_u[n]] and s = S[m_u[n]]:

    zi[n] = sat16(rnd(ui c - uq s, 13))
    zq[n] = sat16(rnd(ui s + uq c, 13))

which is u[n] multiplied by exp(+j theta_u). The slot's output register
holds z[n] exactly D_slot = 40 core cycles after its input register holds
x[n], for every R.

4.8 Gains
---------

For R = 16 the CIC gains are exactly powers of two. For other R the
decimator's residual gain 2^b(R) / R^N lies between 1 and 2 and the
interpolator's 2^Su(R) / R^(N-1) between 1/2 and 1, and both are put into
hd and g, together with the gain of 2 that interpolation by 2 needs. With
2R taps the filters have 4 taps at R = 2 and 32 at R = 16.

5 Lane alignment
================

5.1 Write side
--------------

Lane N writes one word into its buffer on every lane clock edge while it is
out of reset, a zero word when ``laneN_valid`` is low, and then steps its
5-bit write pointer. The pointer is kept in binary and in a registered Gray
copy, which alone crosses to ``core_clk`` through a two-stage synchronizer.

5.2 Fill and residence
----------------------

The core reads one word per cycle from each lane that is up, at its read
pointer rp. The observed fill is F = wp_sync - rp, a 5-bit difference taken
as signed. Let T be the period and d_p the pointer bus delay (at most
B_p = 6.0 ns). The residence of the word at rp, from its write edge to the
core edge that starts its read, then lies between F T and (F + 1) T + B_p,
because the synchronized pointer lags the write by one to two cycles. The
entry is loaded by the select register one cycle later, so it is safe to read
when the residence is at least B_d - T, where B_d = 6.0 ns bounds the path
from an entry to the select register. F >= 0 therefore reads only written
words, with at least 1.5 ns of margin.

5.3 Placing the read pointer
----------------------------

Alignment of a lane starts with tracking. A free-running timer in the core
domain is cleared by the core reset and counts every core cycle from the
release of its reset synchronizer. It ticks in every cycle in which its low
``WINDOW`` + 6 bits are all ones, so once every P = 2^(``WINDOW`` + 6)
cycles. A realign command, a lane reset or an enable does not restart it.

A lane that is to be aligned first waits until its synchronized write
pointer is seen to move, that is, until a cycle in which wp_sync is exactly
one word ahead of the cycle before, so that a write side that leaves reset
late cannot lower the minimum. The wait has no limit, so a lane can be
enabled long before its PHY delivers a clock, and the lane is ``BUSY``
while it waits. From the next cycle on the lane tracks: it sets its read
pointer to wp_sync - 8, steps it every cycle and records the minimum F_min
of F.

The tracking window of a lane therefore starts when its pointer is seen to
move, not when it is enabled. The first tick in which the lane tracks arms
it, and the window ends at a later tick. A lane is in its first period
while it tracks and is not yet armed, and also in the cycle in which its
pointer is seen to move. An armed lane ends its window at the first tick
at which no other lane is in its first period, judged by the state before
that tick, and at the latest at the second tick after it was armed. So
every lane tracks for at least one full period and for less than three,
and lanes whose pointers start to move within one period of each other end
together, on whichever sides of a tick their starts fall. Lanes whose
pointers start to move in the same timer period, as when running lanes are
enabled together, track over the same window, of one to two periods unless
another lane holds them back. A lane
whose pointer first moves after the others have ended their windows tracks
alone and then joins them as in section 5.4.

The window must cover the full wander of the lane (about 800 cycles in the
testbench). At the end of the window the read pointer is moved forward by
F_min, so that the latest arrival seen reads at F = 0. The residence then
lies between 0 and (0 + 1) T + B_p + 4 T = 5 T + B_p over 4 words of wander,
less than 6 cycles with B_p = 6.0 ns. The lane-to-slot latency of the latest
lane, with the select register and the slot's input register, is at most
7 T + B_p < 8 T.

Erratum of release 1.0. The first tick after the enable armed the lane even
while it still waited for its pointer, and the window ended at the next tick
after that. A lane enabled more than one period before its clock started
therefore ended its window at the first tick after its pointer started to
move, after less than one period and possibly after a few cycles. Its read
pointer could then miss the late extreme of the wander, and the lane could
come up ``UNFIT`` or slip later. Release 1.0 meets this section only when
the lane clocks run before the lanes are enabled. Release 1.1 corrects it
by a functional ECO of the top level, ECO 1.

5.4 Aligning the markers
------------------------

After tracking, the lane searches for its marker. The frame bit of the word
at the read pointer reaches the aligner one cycle after the read, through
the frame-bit register, so a lane holds its read pointer on the word after
its marker. It comes up with that word, at frame position 1, and a slot
that is enabled before the lanes come up starts on the next marker. Two
cases follow.

* Group alignment, when no lane is up (after a realign command, or when the
  first lanes are enabled): the group is the lanes that have finished
  tracking. Each lane that finds its marker holds. When every lane of the
  group holds, all are released together, so their markers have left in
  the same cycle and the common frame position counts from there. When a
  lane has held for H_max = 7 cycles while another has not yet found its
  marker, every hold is dropped (each held pointer steps forward by its
  hold) and the group searches the next frame, a lane that finds its
  marker in the cycle of the time-out included, because an early lane's
  marker can pass just before the search begins. A lane still without a
  marker at the second such time-out is marked ``UNFIT``.
* Joining, when at least one lane is up: the lane finds its marker at frame
  position p of the running lanes, and must hold for h = (L - p) mod L
  cycles, where L is the frame length in use. If h <= H_max it holds h
  cycles and comes up in step with the running lanes; otherwise it is
  marked ``UNFIT`` and stays down. In release 2.1 a lane whose marker comes
  1 to H_max words late can then realign every lane (section 5.6).

A lane that holds h cycles has a residence of up to 5 T + B_p + h, below 13
words with h = 7, within the 16 entries. H_max covers the allowed skew of
6 words and one word of pointer uncertainty. Every lane leaves aligned with
the latest, so the latency of any lane is that of the latest plus its skew.

The common frame position counts the words at the select registers from 0,
the marker, to L - 1 and then returns to 0. The frame length in use L takes
a written ``FRAME_LEN`` in the cycle in which the position returns to 0, so
the running frame keeps its length. While no lane is up, L takes the
written value at once. Releases 1.0 and 1.1 take it at once also while
lanes are up, so that the running frame ends at the new length.

Open limitation. Group alignment assumes that the group's markers lie
within H_max words of each other. When they do not, the first time-out
drops the holds of the lanes whose markers came first, and at the second
time-out the lanes whose markers came next come up with a hold of H_max,
while the lanes still searching are marked ``UNFIT``. A single lane 8 or
more words behind the others therefore comes up alone and the others are
marked ``UNFIT``, unless the search begins between the others' markers and
its own. The lanes that come up this way have a latency up to H_max cycles
above that of section 6. This holds after a realign command, an automatic realign
(section 5.6) and the first enable alike. Such a lane is outside the
allowed skew, and software recovers by realigning without it.

5.5 Checks while up
-------------------

While lane N is up with hold h_N, F must stay within h_N .. h_N + 5, and its
frame bit at the select register must be 1 exactly where the common frame
position is 0. Either miss sets ``SLIP[N]``.

5.6 Automatic realign (release 2.1)
-----------------------------------

Release 2.1 adds ``LANE_CTRL.AUTO_REALIGN``, with which a lane that joins
late realigns the lanes as a realign command does. Release 2.0 behaves as
release 2.1 with the bit at 0, its reset value.

A realign command done by the core in cycle w takes every enabled lane
down from cycle w + 2, and the enabled lanes are then aligned as a group
(section 5.4). From the cycle in which the lanes are down, the crossbar
reads each of them as zero words, so every select register loads zero
words and a running slot runs on them until the lanes come up again.

A joining lane that finds its marker at frame position p with 1 <= p <=
H_max arrives p words after the running lanes and is marked ``UNFIT``. If it
finds the marker in cycle t and ``AUTO_REALIGN`` is 1 in cycle t + 1, every
enabled lane is down from cycle t + 3, exactly as after a realign command
done in cycle t + 1, and the late lane is aligned with the others as a
group. Every slot's input sees what it sees during a realign command.
``UNFIT`` of the late lane stays set, which tells software that the realign
took place. No other case starts a realign. A joining lane whose marker
comes at a position from H_max + 1 to L - H_max - 1 is marked ``UNFIT``
and stays down, a lane that never finds its marker searches on and stays
``BUSY``, and the running lanes stay up in both cases. A lane marked
``UNFIT`` at the group's second time-out starts no realign either, because
no lane is up then.

The writes below can meet an automatic realign. Each leaves one realign,
in which the lanes go down once and come up together once.

* ``AUTO_REALIGN`` is read in cycle t + 1, before a write done in that
  cycle takes effect, so a write done in cycle t + 1 or later that clears
  it does not stop the realign.
* A ``REALIGN`` write done in cycle t + 1 realigns in the same cycle as the
  automatic realign.
* A ``LANE_CTRL`` write done in cycle t - 1 or later, with ``REALIGN`` or
  new enables, does not stop the late lane from finding its marker in
  cycle t. The lanes that the last write enables are aligned as a group.
  A ``REALIGN`` write done while they are down restarts their tracking,
  and other ``LANE_CTRL`` writes do not.
* A ``REALIGN`` write done in cycle t - 2 or earlier, or a write in those
  cycles that clears the late lane's ``ENABLE``, takes the lane down before
  it finds its marker, so it is not marked ``UNFIT`` and starts no realign.

A lane whose clock stops stays up, and ``SLIP`` is set while its fill and
markers are out of place (section 5.5). When the clock starts again, at the
old phase of its words or at another, the lane stays up and is not placed
again, so it starts no realign and the other lanes are not affected.
Software takes the lane down and up again with its ``ENABLE`` bit or a lane
reset. It then joins as in section 5.4, and with ``AUTO_REALIGN`` = 1 it
realigns every lane if it now arrives 1 to H_max words late.

An automatic realign can meet the limitation of section 5.4. The late lane
lies up to H_max words behind the running frame, whose earliest lane may
be a further 6 words ahead, so the group's markers can lie more than H_max
words apart.

6 Latency
=========

The table below gives the split of the lane-to-slot and slot-to-DAC
latencies for the latest lane, at every lane phase and over 2 words of
wander either way.

===========================  =================================  ===============
Path                         Stage                              Core cycles
===========================  =================================  ===============
lane port to slot input      residence in the elastic buffer    below 6
                             select register                    1
                             slot input register                1
                             total for the latest lane          below 8
slot output to DAC port      spine register                     1
                             first adder stage                  1
                             second stage, round and saturate   1
                             DAC output register                1
===========================  =================================  ===============

7 Crossings and resets
======================

The crossings of the block are listed below. Every other path stays within
one clock domain.

=====================================  ==========  ================================================
From                                   To          Scheme
=====================================  ==========  ================================================
``laneN_clk`` Gray write pointer       core_clk    two-stage synchronizer, at most 6.0 ns and
                                                   1.5 ns of bit-to-bit spread
lane buffer entries                    core_clk    read on the aligner's schedule by the select
                                                   and frame-bit registers, at most 6.0 ns
``laneN_rst_n``                        core_clk    two-stage synchronizer whose output resets the
                                                   lane's read state, so that the state enters
                                                   and leaves reset in step with core_clk; a
                                                   reset synchronizer disables the lane's flags
                                                   and crossbar read at once
``hclk`` request level, held address   core_clk    synchronizer, qualified data
and write data
core acknowledge level, read data and  hclk        synchronizer, qualified data
response
core reset state                       hclk        synchronizer
``core_rst_n``, ``laneN_rst_n``        own domain  asynchronous assertion, synchronized release
=====================================  ==========  ================================================

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB-Lite
requires, so it is timed as a synchronous input and drives the subordinate
without a release synchronizer. Each reset acts on its own domain alone, as
the interface document gives in section 8.

8 Floorplan
===========

8.1 Partition
-------------

The slot is sized from the synthesis at CIC order 3 (section 10). Its ports
lie on the part of its spine edge nearest the crossbar, that is the west
part of its north edge. The SRAMs have their signal pins along one long
edge, and two 2P macros (1406 um) do not fit side by side on the partition's
edge, so ``u_dec_state`` and ``u_coef`` lie along the far (south) edge,
mirrored (MX) so that their pins face the logic, and ``u_int_state`` lies
along the spine edge east of the ports in R0. The down path runs from the
input pins south to the decimating filter, and the up path returns past
``u_int_state`` to the output pins. A 40 um halo round each SRAM keeps its
pin side free for routing. The derivation of the outline is given below.

==============================  ================================================
Item                            Value
==============================  ================================================
standard cells                  292,600 um2 (23,000 cells with buffers)
SRAMs                           2 x 702.83 x 136.97 + 416.64 x 118.78
                                = 242,022 um2
core at 52% utilization         (292,600 + 242,022) / 0.52 = 1,028,100 um2
width                           702.83 + 416.64 + 60 um channel, 1179.84 um
                                (2458 sites)
height                          1,028,100 / 1179.84 = 871 um, 869.40 um
                                (230 rows), so 52.1% and 1.36:1
die                             1189.44 x 876.96 um
==============================  ================================================

Signals route on Metal2 to Metal4, so that the top can route its spine nets
over the partition on Metal5 and TopMetal1 (run 03). The grid uses Metal5
and TopMetal1, with Metal5 straps crossing the SRAMs' Metal4 supply pins,
and the partition's supply pins lie on TopMetal1.

8.2 Top
-------

The four partitions sit in two rows of two around a horizontal spine that
carries the crossbar outputs, the slot outputs, the settings and the
coefficient bus. The north row is mirrored (MX), so every partition's ports
face the spine. The channel between the partition columns holds no logic.
The west region holds the PLL keep-out, with lanes 0 and 1 and their buffer
write sides above it and lanes 2 and 3 below it; the buffer read sides, the
aligner and the crossbar lie east of it at the spine's west end. The east
region holds the AHB subordinate and register file under the AHB pins and
the stacking adder beside the DAC pins. The derivation is given below.

==============================  ================================================
Item                            Value
==============================  ================================================
two rows and the spine          2 x 876.96 + 49.14 = 1803.06 um
die height                      1825.74 um with a margin of 3 rows each side
die width at 2:1                3651.36 um
keep-out                        1825.74 / 5 = 365.15 um square, centred on the
                                west edge
west region                     772.80 um
two columns and their channel   2 x 1189.44 + 49.92 = 2428.80 um
east region                     429.60 um
==============================  ================================================

The top's own cells (8,000 with buffers, 184,000 um2) take about 10% of the
core left beside the partitions, so they are placed at a density of 0.5
near their pins. Over the keep-out the top has no cells and no routing
other than TopMetal2 power. The top routes signals on Metal2 to TopMetal1,
with its grid on TopMetal1 and TopMetal2 and the partitions joined from
TopMetal2.

8.3 Routing over the slots
--------------------------

About 860 signals run along the spine, whose 49 um hold about 230
horizontal tracks, and TopMetal1 runs vertically, so about 620 of them
cross the partitions on Metal5, over the partitions' Metal2 to Metal4
routing. Neither level's extraction sees the other's wires, so the top's
flat timing is repeated with each level extracted with the other's wires
(the in-context timing). On release 1.1 the other level added 1.4% to 2.5%
to the slot nets' capacitance, at most 0.012 pF a net, and 5.6% to the
top's, at most 0.139 pF a net, on the spine's repeater nets (run 16). The
slots' setup moved by 7 ps at most and their hold not at all; the top's
setup moved by up to 0.26 ns on paths with 0.7 ns left, its hold by 16 ps
and the core clock's skew by 43 ps, all within their limits. The coupling
that the extraction sees therefore needs no band kept free and no spacing
or shield, and it is checked for every release by the in-context timing.

What the extraction cannot see is the inside of an SRAM. The partition's
``u_int_state`` lies along the spine edge and fills 703 um of its width,
and 38 to 61 mm of the top's Metal5 ran over it in release 1.1, above its
bit lines and sense amplifiers. From release 2.0 the top keeps Metal5 off
each ``u_int_state`` and 2 um round it, with one Metal5 obstruction a
partition set before global routing, and crosses the partition beside the
macro. Metal5 keeps 703 um x 141 um free over each of the four
partitions; the top's Metal5 within 500 um of the spine edge, where 97% to
100% of it lay, keeps ample room.

8.4 Spare cells
---------------

Both levels carry spare cells from release 2.0 on, so that a later
functional fix can be made in metal alone. A cluster holds one of each
gate type below, and clusters chosen to cover the flops' distance also a
flip-flop. The types are listed with the reason for each.

==================  ========================================================
Cell                Reason
==================  ========================================================
sg13g2_inv_2        an inverter for any polarity fix; x2 drives up to
                    150 um of wire each way
sg13g2_buf_2        a repeater on a long ECO net, or a hold or slew repair
sg13g2_nand2_2      the basic gate of a restructured cone; x2 for long wires
sg13g2_nor2_2       x2 restores the NOR's weak rising edge
sg13g2_a21oi_1      AND-OR-invert, to add a term to an existing function
sg13g2_o21ai_1      OR-AND-invert, the dual; the only size in the kit
sg13g2_mux2_1       a select between an old and a new value
sg13g2_xor2_1       a parity, compare or polarity change; the only size
sg13g2_sdfrbpq_1    the design's own flop with scan, so that a flop taken
                    into use can join a chain
==================  ========================================================

Every spare input is tied through ``sg13g2_tielo`` cells, at most 7 inputs
a tie cell against the kit's fanout limit of 8. A spare flop's reset is
tied low, so that it holds 0 from power-up whatever its clock does. Its
clock pin is joined, before the clock tree is built, to the clock net of
the nearest ungated register of its level, so that the tree builder makes
it a leaf of that tree within the leaf fanout of 8. Spare outputs are
open. The spares are placed after global placement, once the scan chains
are stitched, on legal sites and fixed, and the gates and tie nets are set
``dont_touch``. A flop keeps no ``dont_touch``, which would stop the tree
builder, and no repair changes a flop that has no timed path.

The clusters are placed from the global placement. A lattice of clusters
covers every cell, port and macro pin, and both L-shaped routes of every
connection longer than 120 um, within 120 um, so that each logic cell has
every gate type within 150 um once detailed placement, repair and the tree
have moved and added cells. The flops cover every cell within 270 um, for
300 um at the end. Extra clusters go where later changes are likeliest: in
the slot by the oscillators and mixers, the filters' control and the
coefficient access, at the top by the lane aligner, the register file and
the crossbar. The slot's minimum of 500 spares sets its count. At the top
the 150 um rule sets it: the top's cells and repeaters spread thinly over
its west and east regions and the spine, so the lattice alone takes about
80 clusters, 5% of the top's cells rather than 2%. The figures of release
2.0 are given below (run 17).

======================================  ==============  ==============
Figure                                  Slot            Top
======================================  ==============  ==============
clusters (lattice and extra)            58 (35 + 23)    93 (81 + 12)
spare gates, each of 8 types            58              93
spare flops                             37              43
spares in all (minimum)                 501 (500)       787 (250)
tie cells, largest fanout               174, 7          279, 7
largest distance to each gate type      127.3 um        129.2 um
largest distance to a spare flop        223.4 um        241.1 um
area of spares and ties                 8,769 um2       13,024 um2
======================================  ==============  ==============

The floorplan check holds the placed slot's logic, without the spares and
their tie cells, to 52% +- 5% (56.7%), and reports the spares and ties as a
figure of their own (0.85% of the core); at the top they take 0.20%.

9 Clock, power and scan
=======================

9.1 Core clock
--------------

The core clock enters at a pin on the south edge, at the middle of the
channel between the two partition columns. Its trunk is placed before the
clock tree is built, from fixed buffers (``sg13g2_buf_16``) at most 450 um
apart, and stays as placed. Each slot's ``core_clk`` pin is fixed on its
north edge at the east end of its port span, nearest the channel. The place
is the same in every copy and the north row is only mirrored in y, so the
four slot clock pins stand at the corners of a rectangle round the spine,
with an H-tree centred between them. The parts of the trunk are listed below.

==================  ==================================================  ======================================
Part                Route                                               Drives
==================  ==================================================  ======================================
root and trunk      from the south pin up the channel to the spine      the hub
hub                 along the spine to the centre of the H-tree         the west and east branches
branch (x2)         along the spine from the centre to a column of      one buffer for the column's two slot
                    slot clock pins                                     clock pins, and the tap of its side
tap (x2)            along the spine from the branch's end to just       the trees of the top's core-clock
                    beyond the slot column, west and east               registers on its side of the centre
==================  ==================================================  ======================================

The clock tree tool then builds the trees of the top's core-clock registers
below the two taps. Inside each partition a tree of its own feeds the flops
and the SRAM clock pins. After the tree is built, delay cells are placed
ahead of the slot branches' buffers and ahead of the last buffer of each
tap, and fixed, until the three arrivals meet the latest of them within
0.07 ns at the slow corner. The slot branches count with the mean arrival
at the slot clock pins plus the slot's own tree, from the slot's slow timing
view, and each tap with the middle of the arrivals at its registers. At
most 40 delay cells are added. The insertion delay must be at most 5.1 ns
and the skew at most 0.8 ns over partition and top registers together,
measured from flat timing.

9.2 Lane and fabric clocks
--------------------------

Each lane clock tree is local to its write side, with at most 2.7 ns of
insertion and 0.5 ns of skew. In shift mode the test clock multiplexers
drive the lane and ``hclk`` trees from ``core_clk``.

9.3 Power
---------

The static IR drop limit of 3% per rail is shared as 1.5% in the partition
and 1.5% in the top, because the drops of the two levels add.

9.4 Scan
--------

Scan chains hold at most 1,000 flops and never mix clock domains. Each
partition has 4 chains whose ends reach top scan ports directly. The top
has one chain for each lane clock, one for ``hclk`` and three for its own
core-clock flops. No chain ends on the first stage of a synchronizer. Clock
gates (``clock_gate``, on ``sg13g2_slgcp_1``), synchronizers and test clock
multiplexers are wrapper modules.

10 Sizing
=========

The slot's size is set by its twelve multipliers: four in each complex
mixer and one complex-by-real multiply-accumulate, two multipliers, in each
channel filter. They take about 11,000 cells at every CIC order, and only
the CIC filters grow with N, by about 2,000 cells a step (run 01). The
table gives the logic cells of one slot by module, without buffers and tie
cells. The first synthesis counted the modules at N = 5. At N = 3, the
smallest order that the design accepts, the CIC filters are two steps
smaller, and the other modules are unchanged.

=====================================  ===========  ===========
Module                                 N = 5        N = 3
=====================================  ===========  ===========
down mixer, 4 multipliers              3,100        3,100
up mixer, 4 multipliers                4,400        4,400
decimating filter, 2 multipliers       2,900        2,900
interpolating filter, 2 multipliers    3,300        3,300
two oscillators                        3,000        3,000
CIC decimator and interpolator         9,400        about 5,400
other logic, by difference             about 200    about 200
slot, synthesized                      26,308       22,307
=====================================  ===========  ===========

No order reaches the first estimate of 18,000 cells per slot, so N = 3 is
set, which gives the smallest block. Throughput does not depend on N; the
alias rejection at the channel edge does (17.0 dB at R = 2 and 65.6 dB at
R = 16 with N = 3, run 01).

The placed slot has about a fifth more cells than its logic, from the
buffers and tie cells of synthesis, timing repair, the clock tree and hold
repair. The placed top has about twice as many, because its long spine nets
are buffered in the channels and the spine (run 02) and it holds the core
clock trunk, the lane and ``hclk`` trees and the trees of its own
core-clock registers. The planned sizes below follow the cells at each
stage of the first full layout at N = 3 (run 04).

==============  ===========  ===========  ===========  ===========  ================
Level           Synthesis    Placement    Clock tree   Routed       Planned
==============  ===========  ===========  ===========  ===========  ================
slot            22,307       24,925       26,548       27,109       about 27,000
top             7,618        11,769       14,746       15,121       about 15,000
four slots      96,846                                 123,557      about 123,000
and top
==============  ===========  ===========  ===========  ===========  ================

The synthesis column counts logic cells alone, the others every placed
cell but fill.

11 Verification and sign-off
============================

The reference model and the testbench are described in the verification
plan. Sign-off runs at two levels. ``slot`` is signed
off first, tested where it stands by the top's testbench (``dut.u_slot0``),
then ``dcss`` with the four partitions as hardened macros. Flat timing of
the whole block gives the Gray-bus delay and spread at both corners and the
core clock's insertion and skew.

The RTL is frozen at commit 969ce74, the RTL of the first whole sign-off
runs. A later change of the RTL needs a reason from a sign-off report, a
review finding or a failing test, and is recorded in runs/.

12 The 150 MHz grade (release 3.0)
==================================

12.1 Clocks and channels
------------------------

The grade runs the core clock and the four lane clocks at 150 MHz, still
mesochronous with each other. Every other target of this specification
holds as written, and the function is release 2.1's bit for bit. The grade
is laid out from release 2.1's RTL with release 2.0's floorplan, pins,
grid, scan, spares and clock trunk, so that a chip can take either grade.
The clocks of the grade are listed below.

===================  ===========  ==========================================
Clock                Period       Grade against 133 MHz
===================  ===========  ==========================================
``core_clk``         6.667 ns     shorter by 0.833 ns
``lane0_clk`` to     6.667 ns     shorter by 0.833 ns, one word a cycle
``lane3_clk``
``hclk``             20 ns        unchanged
shift mode           40 ns        unchanged, all trees on ``core_clk``
===================  ===========  ==========================================

A slot still takes one complex sample per core cycle, so the sample rate is
150 Msps and every channel width of section 4 scales by 150 / 133.33 =
1.125. The channels of 3 to 27 MHz at 133 MHz are 3.4 to 30.4 MHz wide at
150 MHz, and the lane PHY must deliver one word per 6.667 ns. The latency
table of section 6 holds in core cycles, the slot's D_slot stays 40 cycles
for every R (section 4.7), and a slot output reaches the DAC port in
exactly 4 cycles. The lane-to-slot bound 7 T + B_p < 8 T of section 5.3
leaves 0.667 ns with B_p up to 6.0 ns.

12.2 Memory read budget
-----------------------

Each SRAM's read data go straight to one capture register: ``u_dec_state``
to the decimating filter's sample registers, ``u_int_state`` to the
interpolating filter's, and ``u_coef`` to ``coef_word``. The slow views
give a clock to output of 5.0 to 5.6 ns over the load and slew tables,
5.3 to 5.8 ns with the 5% late derate. With the capture flop's setup
(0.32 to 0.34 ns for ``sg13g2_sdfrbpq``) and 0.2 ns of uncertainty, the
cycle leaves the wire, the gates and the clock skew between the macro's
clock pin and its capture register the figures below. The write and address
sides are timed against the same clock pins, with the SRAMs' own setup
(negative on the data pins).

=============  ============  ==================  ==================  ==============================
SRAM           Side          Clock to output     Left for wire,      Release 2.1 at 6.667 ns (run
                             (derated, at load)  gates and skew      22)
=============  ============  ==================  ==================  ==============================
u_dec_state    read (B)      5.59 ns             0.53 ns             gates 0.51 ns, skew -0.10 ns,
                                                                     slack -0.080 ns
u_int_state    read (B)      5.58 ns             0.54 ns             gates 0.50 ns, skew -0.01 ns,
                                                                     slack +0.044 ns
u_coef         read (A)      5.48 ns             0.66 ns             gates 0.50 ns, skew -0.01 ns,
                                                                     slack +0.146 ns
u_int_state    write (A)     input setup -0.80   6.67 - 0.2 - path   slack +0.95 ns (filter total
                                                                     through rounding)
u_dec_state,   write,        input setup -0.52   6.67 - 0.2 - path   slack above 2.0 ns
u_coef         address       to +0.57
=============  ============  ==================  ==================  ==============================

The read side cannot meet the grade's 0.2 ns of slack with a buffer and
the valid mask between macro and register (0.5 ns) and the macro clocked
with its registers. Moving the mask behind the sample register was
weighed and rejected: the sample-to-product class has +0.357 ns at 6.667 ns
(run 22), and the mask's AND gate (0.25 ns) would take it below the goal.
The read port's clock pin is instead clocked ahead of its capture
registers. After the tree is built, each read clock pin (``B_CLK`` of the
two-port SRAMs, ``A_CLK`` of ``u_coef``) is driven by a buffer of its own
from the tree net that lets it lead the mean arrival of its capture
registers by 0.35 ns within 0.15 ns, at the slow corner. A lead of 0.35 ns
covers the 0.28 ns that the worst class lacks at the goal with 70 ps of
reserve for routing. It costs the read port's address and enable paths
and, at ``u_coef``, the write paths the same 0.35 ns, which their slack of
more than 2 ns covers. The two-port SRAMs' write clocks stay on their
leaves, so ``u_int_state``'s write side keeps its +0.95 ns. Hold into the
SRAMs gains the lead, and hold at the capture registers, behind a clock to
output of over 1.5 ns at the fast corner, is not affected. The lead adds
at most 0.35 ns to the core clock's skew, within the limit of 0.8 ns. In
the grade's final slot the read sides have +0.36 to +0.67 ns, the write
side of ``u_int_state`` +1.07 ns and every other write and address path
over 3 ns (run 22), so each SRAM meets its budget on both sides.

12.3 Port budgets
-----------------

The slot's port budgets keep release 2.1's split of the cycle and are
rounded down for the slot to 10 ps. The top times each spine path whole
against the slot's timing views, and so also charges the 5% late derate on
its launch tree and the 5% early derate on the slot branch and the slot's
own tree past the hub, where the slot and top branches part (about 2.1 ns
on each side at the slow corner, run 22). That costs about 0.2 ns of every
spine path, which the top's share covers, since its select and spine
registers use less than half of it. The budgets are given below.

================================  ========  ========  =====================================
Ports                             Top       Slot      Outside the slot
================================  ========  ========  =====================================
``in_*``                          4.0 ns    2.667 ns  select register and spine wire
``out_*``                         4.0 ns    2.667 ns  spine wire into the spine register
``cfg_*``, coefficient inputs,    2.65 ns   4.017 ns  register file or reset synchronizer
``rst_n``
``coef_ack``, ``coef_rdata``,     3.3 ns    3.367 ns  into the register file
``stat_*``
``scan_*``                        3.34 ns   3.327 ns  half the cycle, as for any port
================================  ========  ========  =====================================

With release 2.1's register input budget of 3.0 ns, the slot's reset and
configuration inputs read +0.183 ns at 6.667 ns (run 22), below the goal.
At 2.65 ns, the top's share of the 0.4 of the cycle that release 2.1 gave
it, the class has more than 0.5 ns; the top's side of the same paths had
over 2.9 ns of slack in release 2.1 in context. The top's own budgets
(lanes 3.0 and 0.5 ns, DAC 3.4 ns, AHB-Lite 10 ns) are the specification's
and do not change. The exceptions of release 2.1 keep their reasons: the
6.0 ns bounds on the Gray pointers, the buffer reads, the bridge and the
asynchronous resets stay below the 6.667 ns cycle.

12.4 Classes of paths at 6.667 ns
---------------------------------

Release 2.1's routed levels, timed at 6.667 ns with the grade's
constraints on sign-off's extraction (run 22), miss the grade's 0.2 ns of
setup slack in the classes below. Each gets one fix at its cause. The
slack after the fix is that of the grade's final slot on its own
extraction (run 22); sign-off reads +0.371 ns for the worst (run 23).

===========================================================  =========  ===============================================================  =====================================  =========
Class                                                        Before     Cause                                                            Fix                                    After
===========================================================  =========  ===============================================================  =====================================  =========
u_dec_state read to the decimating filter's ``sample_i``     -0.080 ns  clock to output 5.59 ns, mask and buffer 0.51 ns, skew -0.10 ns  clock: read port 0.35 ns ahead (12.2)  +0.391 ns
u_dec_state read to ``sample_q``                             +0.052 ns  as above                                                         clock, as above                        +0.576 ns
u_int_state read to the interpolating filter's ``sample_i``  +0.044 ns  as above                                                         clock, as above                        +0.364 ns
u_int_state read to ``sample_q``                             +0.140 ns  as above                                                         clock, as above                        +0.393 ns
u_coef read to ``coef_word``                                 +0.146 ns  as above, 5.48 ns                                                clock, as above                        +0.668 ns
``rst_n`` and settings into the slot                         +0.183 ns  release 2.1's 3.0 ns budget                                      constraint: 2.65 ns (12.3)             +1.188 ns
===========================================================  =========  ===============================================================  =====================================  =========

No class of the top misses alone (worst +0.410 ns, a slot's scan output),
and in context the top reads +0.317 ns and the slots the SRAM class.
The grade therefore changes no RTL, and no cycle is added on any path.

13 The single-port derivative (release 4.0)
===========================================

13.1 Memories
-------------

The derivative is release 3.0 with both filter state memories on
single-port macros, the same as ``u_coef``. The function is release 2.1's
bit for bit, every target of sections 1 to 12 holds, and the module,
instance, clock, mode and port names are release 3.0's. The memories of
each slot are listed below.

=================  =================================  ================  ==========================
Instance           Macro                              Size              Use
=================  =================================  ================  ==========================
``u_dec_state``    RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78   decimating filter's c[i]
``u_int_state``    RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78   interpolating filter's d[f]
``u_coef``         RM_IHPSG13_1P_256x32_c2_bm_bist    416.64 x 118.78   taps, unchanged
=================  =================================  ================  ==========================

Each swap of a two-port macro (702.83 x 136.97 um) frees 46,779 um2, so a
slot has 93,557 um2 less SRAM. A port now serves one read or one write a
cycle, and the single-port wrapper stops a simulation in which both are
asked in one cycle.

13.2 Schedule on one port
-------------------------

The frames of section 4.5 keep their cycles, their taps and their words,
and both filters still multiply the words in the order of the filter
equations. Per frame of 2R cycles the decimating filter reads 2R words and
stores 2 samples, and the interpolating filter reads 2R words and stores 1.
Each filter therefore takes words from registers in two cycles of every
frame, which leaves the port free for its writes. Every write is issued
from a register.

The decimating filter's word in cycle k of frame g, c[2g - 1 - k], is the
word of cycle k - 2 in frame g - 1. In two replay cycles s0 and s1 of each
frame (both 2 or later) the word comes from a replay register, which took
it as it passed in cycle s - 2 of the previous frame. A word is held 2R + 2
cycles and a register reloads every 2R cycles, so each replay cycle has two
registers: the word is taken into the first in the cycle after its read
and moves to the second once this frame's replay has used the word before
it. Each CIC output is loaded into one of two held registers (h0 and h1 in
turn) and written in the first cycle in which the port does not read. The
replay cycles are the cycles after the two samples of a frame arrive,

    s0 = (R - 12) mod 2R,  s1 = (-12) mod 2R,

raised to 2 where they fall on cycle 0 or 1, and s1 = 3 where both come to
2 (R = 2). From R = 3 each sample is written before the next one arrives,
so one held register would do; at R = 2, where the frame has no free cycle
but the replay cycles, a sample waits in the second held register while
the next one arrives. The replay cycles are given
below for CIC order 3.

===  ========  ========  ===  ========  ========  ===  ========  ========
R    s0        s1        R    s0        s1        R    s0        s1
===  ========  ========  ===  ========  ========  ===  ========  ========
2    2         3         7    9         2         12   2         12
3    3         2         8    12        4         13   2         14
4    2         4         9    15        6         14   2         16
5    3         8         10   18        8         15   3         18
6    6         2         11   21        10        16   4         20
===  ========  ========  ===  ========  ========  ===  ========  ========

The interpolating filter's output d arrives in the last cycle of each of
its frames and is loaded into the newest-word register. The next frame
takes its newest word, d[g - 2], from that register in both of its reads
(cycles 0 and R) and writes it to address g - 1 in cycle 0, so the port is
idle in cycle R and reads 2R - 2 words a frame. The decimating filter also
reads 2R - 2 words a frame, so at R = 2 each state memory makes two reads
a frame where release 3.0 made four.

The tables below give one frame (g = 20) of both filters at R = 2, 3 and
16 with CIC order 3: what the port does, where the product's word comes
from (the port or a register) and which CIC output arrives into which held
register. They are produced by ``scripts/sp_schedule.py table R``, whose
``check`` mode models both filters for every R from 2 to 16 at CIC orders 3
to 5 and fails on a read and a write in one cycle, a read before the
word's write, a replay of the wrong word or a third held sample.

R = 2:

=====  ===================  ==================  ===========  =======================  =====================
Cycle  Decimating port      Decimating product  CIC output   Interpolating port       Interpolating product
=====  ===================  ==================  ===========  =======================  =====================
0      read c[39]           c[39], port                      write d[18] from newest  d[18], newest
1      read c[38]           c[38], port         c[46] to h0  read d[17]               d[17], port
2      write c[45] from h1  c[37], r0                        idle                     d[18], newest
3      write c[46] from h0  c[36], r1           c[47] to h1  read d[17]               d[17], port
=====  ===================  ==================  ===========  =======================  =====================

R = 3:

=====  ===================  ==================  ===========  =======================  =====================
Cycle  Decimating port      Decimating product  CIC output   Interpolating port       Interpolating product
=====  ===================  ==================  ===========  =======================  =====================
0      read c[39]           c[39], port                      write d[18] from newest  d[18], newest
1      read c[38]           c[38], port                      read d[17]               d[17], port
2      write c[43] from h1  c[37], r1           c[44] to h0  read d[16]               d[16], port
3      write c[44] from h0  c[36], r0                        idle                     d[18], newest
4      read c[35]           c[35], port                      read d[17]               d[17], port
5      read c[34]           c[34], port         c[45] to h1  read d[16]               d[16], port
=====  ===================  ==================  ===========  =======================  =====================

R = 16:

=====  ===================  ==================  ===========  =======================  =====================
Cycle  Decimating port      Decimating product  CIC output   Interpolating port       Interpolating product
=====  ===================  ==================  ===========  =======================  =====================
0      read c[39]           c[39], port                      write d[18] from newest  d[18], newest
1      read c[38]           c[38], port                      read d[17]               d[17], port
2      read c[37]           c[37], port                      read d[16]               d[16], port
3      read c[36]           c[36], port         c[40] to h0  read d[15]               d[15], port
4      write c[40] from h0  c[35], r0                        read d[14]               d[14], port
5      read c[34]           c[34], port                      read d[13]               d[13], port
6      read c[33]           c[33], port                      read d[12]               d[12], port
7      read c[32]           c[32], port                      read d[11]               d[11], port
8      read c[31]           c[31], port                      read d[10]               d[10], port
9      read c[30]           c[30], port                      read d[9]                d[9], port
10     read c[29]           c[29], port                      read d[8]                d[8], port
11     read c[28]           c[28], port                      read d[7]                d[7], port
12     read c[27]           c[27], port                      read d[6]                d[6], port
13     read c[26]           c[26], port                      read d[5]                d[5], port
14     read c[25]           c[25], port                      read d[4]                d[4], port
15     read c[24]           c[24], port                      read d[3]                d[3], port
16     read c[23]           c[23], port                      idle                     d[18], newest
17     read c[22]           c[22], port                      read d[17]               d[17], port
18     read c[21]           c[21], port                      read d[16]               d[16], port
19     read c[20]           c[20], port         c[41] to h1  read d[15]               d[15], port
20     write c[41] from h1  c[19], r1                        read d[14]               d[14], port
21     read c[18]           c[18], port                      read d[13]               d[13], port
22     read c[17]           c[17], port                      read d[12]               d[12], port
23     read c[16]           c[16], port                      read d[11]               d[11], port
24     read c[15]           c[15], port                      read d[10]               d[10], port
25     read c[14]           c[14], port                      read d[9]                d[9], port
26     read c[13]           c[13], port                      read d[8]                d[8], port
27     read c[12]           c[12], port                      read d[7]                d[7], port
28     read c[11]           c[11], port                      read d[6]                d[6], port
29     read c[10]           c[10], port                      read d[5]                d[5], port
30     read c[9]            c[9], port                       read d[4]                d[4], port
31     read c[8]            c[8], port                       read d[3]                d[3], port
=====  ===================  ==================  ===========  =======================  =====================

Words that have not been written since the start still count as zero.
The valid count of section 4.5 decides, for each cycle, whether the word
is used, and it decides the same for a replayed word and for the newest
word, so the registers' contents before the first write of a run never
reach a product. A held sample is written before the frame that first
reads it, at every R. When a run stops, the held count, the entry
pointers and the interpolating filter's pending write clear with the
filter's run flag, so no late write of one run reaches the next, which
starts with a valid count of zero. The rate register selects the replay
cycles, and R changes only while the slot is disabled (interface, sections
4 and 8.4), so a new R takes effect with the next run. An asynchronous
reset in mid-traffic clears the same counts and flags; the data registers
have no reset, like the release's sample and total registers, and are
rewritten before use. D_slot stays 40 cycles for every R, since no frame
moves.

The schedule needs a sample to arrive 2 cycles or more before the first
frame that reads it. The lead is FILTER_START - 4 - 2N = 24 - 4N cycles,
12 at order 3, 8 at 4 and 4 at 5. At order 6 the sample arrives in the
cycle before its first read and cannot be written in time, so the
derivative supports CIC orders 3 to 5; the specification's order is 3.

13.3 The wait between a CIC output and its first use
----------------------------------------------------

At CIC order 3 each sample reaches the decimating filter 12 cycles before
the frame that first needs it, at every R, and the two-port macro held it
meanwhile. At R = 2 a frame has four cycles, so up to six more samples
arrive before the frame reads c[2g - 1], and two registers that load once
a sample hold c[6] and c[7] when frame 1 needs c[1] and c[0]. Two
registers cover the wait only from R = 14. Three ways to cover it were
compared below by their registers (flops) a slot, at R = 2, which sizes
them.

======================================  ==========  =============================================
Way                                     Flops       Remarks
======================================  ==========  =============================================
queue of ceil(12 / R) + 2 samples       288         8 words at R = 2 and the newest-word register,
ahead of the decimating filter                      with an 8-way read select for the two reads
decimating frame 12 cycles earlier,     320         two newest samples and the interpolating side's
the wait on d                                       two words; the shared tap word must then wait
                                                    16 cycles for the interpolating filter, 12 more
                                                    tap registers of 16 bits that load every cycle
replay of two words a frame, the wait   224         two held, four replay and one newest word; no
in the memory (chosen)                              frame moves and the tap delay stays 4
======================================  ==========  =============================================

The replay keeps the wait in the memory, where it costs no registers, and
changes neither the frames nor the coefficient schedule, so it is the
cheapest. The seven new words load at most once a sample, each behind a
clock gate (``sg13g2_slgcp_1``) whose test enable is ``scan_en``. The
synthesized slot grew from 293,921 to 308,674 um2 with buffers (release 3.0
against the derivative), 234 registers more.

13.4 Floorplan
--------------

The slot keeps release 3.0's arrangement: ``u_dec_state`` and ``u_coef``
along the far (south) edge in MX, west and east, with a channel between
them, and ``u_int_state`` along the spine edge east of the ports in R0,
each with its 40 um halo and its pin edge facing the logic. The south
macros are now 416.64 um wide each, so the channel between them (252 um)
is wider than two halos and holds logic. The ports keep release 3.0's
places along the north edge, which moves with the outline.

The outline is derived as section 8.1 does, from the derivative's
synthesis. At the starting utilization of 52% the placed slot would leave
the floorplan check's window of 52% +- 5%: release 3.0 placed 16.4% more
cell area than it synthesized (342,000 against 293,900 um2 without
spares, run 23). The outline is therefore the smallest at about 1.3:1
that places at 56%, one point inside the window. Both figures are given
below.

==============================  ========================  ========================
Item                            Starting 52%              Chosen
==============================  ========================  ========================
standard cells, synthesized     308,700 um2 (23,413       308,700 um2
                                cells)
SRAMs                           3 x 416.64 x 118.78 =     148,468 um2
                                148,468 um2
core                            879,200 um2               907,020 um2 (1085.76 x
                                                          835.38 um, 2262 sites by
                                                          221 rows)
starting utilization            52.0%                     50.4%
placed, predicted               57.8%                     56.0%
die, with one row and ten       about 896,000 um2         1095.36 x 842.94 um =
sites of margin                                           923,329 um2 (1.30:1)
==============================  ========================  ========================

The placed slot reads 55.7% without its spares and 56.7% with them
(run 25), against 56.9% in release 3.0; the die is 89% of release 3.0's
1,043,091 um2 and within the 930,000 um2 of the goal.

The top keeps release 3.0's arrangement round the spine with the new slot
outline, as section 8.2 derives it.

==============================  ================================================
Item                            Value
==============================  ================================================
two rows and the spine          2 x 842.94 + 49.14 = 1735.02 um (459 rows)
die height                      1757.70 um with a margin of 3 rows each side
die width at 2:1                3515.40 um, down to the site: 3515.04 um
die area                        6,178,400 um2 (release 3.0: 6,666,434 um2)
keep-out                        1757.70 / 5 = 351.54 um square, centred on the
                                west edge
two columns and their channel   2 x 1095.36 + 49.92 = 2240.64 um
west and east regions           1254.24 um, shared in the ratio of release
                                3.0's free areas, since the top's logic is
                                release 3.0's: 803.52 and 450.72 um
==============================  ================================================

The top's floorplan check passes with its window unchanged (aspect 2.00,
partitions and cells 65.3% of the core). The Metal5 keep-out of section
8.3 covers each slot's ``u_int_state`` at the single-port macro's size and
place, 2 um round it. The top's pins keep release 3.0's side, layer and
order: those on the south and north edges keep their place against the
slot column they serve, and the lane pins on the west edge move with the
keep-out, 20 um clear of it and of the corners (integration notes,
section 13).

13.5 Timing on one port
-----------------------

The read side keeps section 12.2's budget: each SRAM's clock pin is driven
after the tree from a tree net that lets it lead its capture registers by
0.35 ns within 0.15 ns (``A_CLK`` of all three macros). On a single port
the same pin clocks the write data, the address and the enables, so those
paths lose the lead too. In the derivative each of them starts at a
register: the write data at a held register or the newest-word register,
the address at the frame counters or the write count, and the enables at
the valid count and the replay flags, each through at most a select. The
newest-word register now ends the path from the decimating filter's totals
through the rounding, which ended at ``u_int_state``'s write data pin with
the macro's setup of -0.80 ns (+1.07 ns in release 3.0). Into a scan flop,
with no placement to help, that path would read about -0.06 ns; the placer
puts the register beside the totals and the path reads +1.55 ns, so the
rounding stays where it is. The slack of each side of each macro at the
slow corner, on the flow's extraction of the final slot, is given below
(run 25).

=============  ===========  ==========  ===============  ==========
SRAM           Read data    Address     Enables          Write data
=============  ===========  ==========  ===============  ==========
u_dec_state    +0.426 ns    +1.290 ns   +1.853 ns        +4.074 ns
u_int_state    +0.729 ns    +2.892 ns   +2.336 ns        +5.156 ns
u_coef         +0.543 ns    +4.304 ns   +2.957 ns        +5.326 ns
=============  ===========  ==========  ===============  ==========

Every side meets the goal of +0.20 ns. The held registers take the CIC
output with +5.58 ns, the replay registers the read data with +0.47 ns,
and the newest-word register the rounded d with +1.55 ns.

13.6 Power
----------

Release 3.0's slot took 25.6 mW in the workload, of which its SRAMs took
1.41 mW (run 23). Slot 0 runs about 30% of the workload at R = 2 (the
duty of ``u_coef``'s enable is 0.304), and the power tool weighs each
macro's state-dependent clock-pin power by the duty of its enables, as if
they were independent, from the kit's typical views (26.0 pJ a read, 33.4
pJ a write). The figures below are the tool's estimates on that basis.
At R = 2 the derivative's state memories make two reads and two writes
(``u_dec_state``) and two reads and one write (``u_int_state``) a frame
of four cycles, where release 3.0 made four reads each. From the access
counts that is 29.7 and 21.4 pJ a cycle while the slot runs; the tool
books 0.44 and 0.24 mW over the workload, 0.35 mW less than release 3.0's
two-port macros. The SRAMs are therefore not where the slot's power lies:
its 2,000 flops took 14.1 mW, almost all of it in their clock pins, since
every register was clocked in every cycle while the slot ran 30% of the
time.

The first layout of the derivative read 26.2 mW, above the goal of
23.4 mW. The derivative therefore clocks through clock gates every
register that loads only with a sample, a valid word or a changed input:
the CIC combs (each comb's last word clears once, in the first idle cycle
after a run or a reset) and the CIC decimator's output words, the
interpolating filter's output, the phase accumulators once at rest, the
coefficient word, and the settings and coefficient request, which load
only when their port differs from the register. The function at the ports
is unchanged. The prediction below takes the SRAM figures from the access
counts and the tool's weighting above and the flops' and clock tree's
from the first layout with the gates (run 25); the measurement is the
clean sign-off's.

===============================  ============  ============  ===============================
Item                             Release 3.0   Predicted     Derivative, measured (run 26)
===============================  ============  ============  ===============================
slot SRAMs                       1.41 mW       1.1 mW        1.06 mW
slot flops                       14.11 mW      11.0 mW       11.03 mW
slot clock tree and gates        4.63 mW       5.0 mW        5.29 mW
slot, whole                      25.6 mW       22.1 mW       22.57 mW, goal 23.4 mW
top's own logic                  19.0 mW       19 mW         18.7 mW
top with four slots              121.6 mW      107 mW        108.9 mW, goal 113.0 mW
===============================  ============  ============  ===============================

13.7 Clock trunk, tree and spares
---------------------------------

The core clock trunk is laid again by the released trunk script for the
new spine and slot clock pins, and its delay cells are balanced again on
the derivative's slot views. With release 3.0's tree settings the
derivative's top hung the register file's clock gates below the east tap
eight levels deep, as release 3.0's did. The tree builder's report gives
the cause: each slot's frequency registers share one clock gate, which
the placer puts by the address decode in the east region, but it puts the
registers that feed the west slots' ports at the spine's west end, 2.3 mm
away. Such a gate's net spans the die, and the builder balanced the whole
core clock to its far registers (taps at 2.85 ns with 13 delay cells). A
pre-tree hook therefore gives each gate whose registers lie on both sides
of the H-tree's centre a copy for the far registers, placed among them,
which the trunk hangs on that side's tap. With no sink far from its tap,
the tree repeats at the trunk's 450 um, the only distance that the
builder keeps; 100, 200 and 300 um only add levels (run 25). Spares
follow section 8.4 with the same rules on the new outlines.

14 The low-power revision (release 5.0)
=======================================

The revision is release 3.0, the 150 MHz grade with its two-port state
memories, with the slot's registers clocked through clock gates, so that
the workload's power falls from 25.6 to at most 21.0 mW a slot and from
121.6 to at most 103.0 mW at the top. The function is release 2.1's bit for
bit, every target of sections 1 to 12 holds, and release 3.0's outlines,
macro places, pins, clocks, budgets and names stay. Its RTL is release
2.1's with ``eco/lp/rtl.patch`` after it; it has none of the derivative's
single-port schedule.

14.1 Where the power goes
-------------------------

The figures below are sign-off's power estimates from the kit's typical
views over the workload on slot 0 at R = 2, taken by power-only sign-off
runs on release 3.0's and release 4.0's layouts rebuilt from their commits
(``make lp-power-base``, run 28; both rebuilt final DEFs are byte-identical
to runs 23 and 26, and the whole figures equal theirs). Classes are by
cell: flops, clock gates and the tree's buffers, the SRAMs, and all other
cells with the repairs. Synthesis leaves combinational cells without their
unit's name, so the units are given for flops and gates alone
(``scripts/power_breakdown.py``).

============================  ============  ============
Slot, class                   Release 3.0   Release 4.0
============================  ============  ============
SRAMs                         1.409 mW      1.056 mW
flops                         14.157 mW     11.059 mW
clock tree and gates          4.570 mW      5.241 mW
logic, buffers, inverters     5.513 mW      5.211 mW
whole slot                    25.649 mW     22.567 mW
============================  ============  ============

====================================  ============  ============
Slot, flops by unit                   Release 3.0   Release 4.0
====================================  ============  ============
slot's own (inputs, settings, x)      1.683 mW      0.912 mW
``u_down_nco``                        0.472 mW      0.364 mW
``u_down_mixer``                      1.038 mW      1.038 mW
``u_cic_decimator``                   2.931 mW      1.680 mW
``u_fir_decimator``                   1.463 mW      1.752 mW
``u_fir_interpolator``                2.176 mW      2.072 mW
``u_cic_interpolator``                2.677 mW      1.671 mW
``u_up_nco``                          0.470 mW      0.352 mW
``u_up_mixer``                        1.211 mW      1.204 mW
====================================  ============  ============

The top's own logic (slots not counted) took 18.971 mW in release 3.0:
flops 10.970 mW (lane buffers 5.58, stacking adder 1.87, lane aligner
1.35, input crossbar 0.87, AHB registers 0.88 mW), clock tree and gates
4.409 mW, logic 3.592 mW. Release 4.0's was 18.666 mW.

Slot 0 runs about 30% of the workload (the duty of ``u_coef``'s enable is
0.304). The derivative's gates took the occasional registers' clock away
(flops 14.16 to 11.06 mW), but every register that loads in each cycle of
a run, the mixers, NCO words, CIC integrators and the filters'
multiply-accumulate, still clocked while the slot was stopped: those
units' flops kept 6.5 mW of release 4.0's 11.1 mW.

14.2 The measure beyond the derivative's gates
----------------------------------------------

Porting the derivative's gates alone (its trial s1 to s2: flops -3.45,
tree -0.34, logic -0.30 mW) gives about 21.6 mW, 0.6 mW above the goal.
The revision therefore also stops the datapath's clock with the slot.
Outside a run the run flags are low, no state word is read, ``x`` is zero
and the NCOs rest at phase zero, so within a few cycles every datapath
register holds what it loads. A run starts afresh from the first marked
word after ``cfg_enable`` rises, and the slot outputs zero while it is low
(interface specification, section 5.2), so nothing that a stopped slot
holds is read again. The datapath's gates open on ``active``:

* in each cycle of ``starting`` (a run, and the cycle of its start),
* for SETTLE = 15 cycles after it, after each read of the coefficient
  memory (whose word feeds the interpolating filter's tap delay, which may
  be read while the slot is disabled) and after reset, from a four-bit
  count ``settle``,
* and while ``rst_n`` is low.

The input registers clock while ``cfg_enable`` is high: a run starts only
in a cycle after one in which it was high, and only then are they read.
The lockstep bench (verification plan 4.8) compares every gated register
with release 2.1's in every cycle and fails with SETTLE of 5 or less; 15
leaves a margin of 9 cycles.

The prediction below is the breakdown's arithmetic; it was written down
after the first layout of the revision had been measured (run 28), not
before it as the plan asked. The datapath's flops of release 4.0 (6.5 mW)
mostly draw clock-pin power, which stops for the 70% of the workload in
which the slot is stopped; the buffers below their gates stop with them.

============================  ============  ============================  =====================
Slot, class                   Release 3.0   Predicted (measure)           Measured (run 28)
============================  ============  ============================  =====================
SRAMs                         1.41 mW       1.41 mW (none)                1.373 mW
flops                         14.16 mW      10.7 (gates) - 3.2            6.516 mW
                                            (datapath) = 7.5 mW
clock tree and gates          4.57 mW       4.2 (gates) - 0.4             3.799 mW
                                            (datapath) = 3.8 mW
logic                         5.51 mW       5.2 mW (gates)                5.109 mW
whole slot                    25.65 mW      17.9 mW                       16.80 mW, goal 21.0
============================  ============  ============================  =====================

The measure beyond the port of the gates saved about 4.8 mW against the
21.6 mW of the port alone: the flops of the datapath's units fell by half
(``u_down_mixer`` 1.04 to 0.51 mW, ``u_up_mixer`` 1.21 to 0.63,
``u_fir_interpolator`` 2.18 to 1.14, ``u_fir_decimator`` 1.46 to 0.83,
``u_cic_decimator`` 2.93 to 1.12, ``u_cic_interpolator`` 2.68 to 1.01,
each NCO 0.47 to 0.24 mW).

14.3 Gates and their enables
----------------------------

The slot has 57 ``sg13g2_slgcp_1`` gates, each held open in shift by
``scan_en`` on its test enable, each serving at most 64 registers. Every
enable is combinational on registers or ports, so that no register loads
a cycle later than release 3.0's (design review, J1).

=====================================  =====  =====================================================
Gates                                  Count  Enable
=====================================  =====  =====================================================
CIC combs, previous and difference     24     the comb's valid; previous also in the first idle
                                              cycle after a run or a reset (``idle_cleared``)
CIC decimator's output words           1      ``comb_valid[ORDER]``
interpolating filter's output          1      ``last_pipe[4]``
NCO phase accumulators                 2      advance, a phase not at zero, or reset
coefficient word                       1      ``coef_read_pending``
settings, coefficient request          2      port differs from register, or reset
input registers                        1      ``cfg_enable`` or reset
datapath: ``x``, NCO words, mixers'    25     ``active`` (section 14.2)
products and outputs, CIC
integrators, CIC interpolator's
output, filters' samples, products,
totals and tap delay
=====================================  =====  =====================================================

Each gate's clock leads its registers by the gate-to-register insertion,
so every enable's slack is read at the slow corner on the final slot's
extraction (``make lp-gate-enables``): the worst is +1.008 ns
(``u_request_gate``, whose compare sits by the ports within the ``cfg_``
input budget), then ``u_x_gate`` +1.017 ns; none is below +1.0 ns, against
the goal of +0.20 ns, so no register stays ungated for timing.

The scan chains keep release 3.0's domains and the bound of 1,000 flops
and grow by the gating's six new flops (two ``idle_cleared`` and the
four-bit ``settle``): 489, 489, 489 and 486 flops against release 3.0's
487, 487, 487 and 486 (1,953 against 1,947).

14.4 Area and floorplan
-----------------------

The slot keeps release 3.0's outline, which the floorplan check's window
of 52% +- 5% binds at placement. The gates (57 cells, about 1,760 um2)
and the settings and request compares (about 1,900 um2) are paid in part
by the enable multiplexers that gated registers no longer need. The
revision's synthesis has 295,090 um2 of cells against release 3.0's
293,921 um2 (+1,169 um2); release 3.0 placed 16.4% more cell area than it
synthesized, so the revision was predicted at 56.8% + 1,169 x 1.164 /
1,025,753 = 56.9% placed, against release 3.0's 56.8% on the same check
(run 28). The placed slot reads 56.9% without its spares (run 28), inside
the window.

14.5 Clock trees
----------------

The slot's tree is the tree builder's, with release 3.0's settings, and
the gates placed by the placer among their registers (at most 63 um from
their registers' centre). Below each gate the builder put one buffer and
then one to three more levels of buffers of at most 8 loads (``make
lp-gate-tree``: fanout at most 8 on every net below a gate, 2 to 4 levels).
The tree builder's report:

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 1994 sinks.
   [INFO CTS-0018]     Created 568 clock buffers.
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:7, 2:45, 3:46, 4:28, 5:18, 6:21, 7:33, 8:150..
   [INFO CTS-0102]  Path depth 13 - 15
   [INFO CTS-0901]  Latency 1979.4 - 2068.3 ps, skew 88.9 ps, largest slew at a register 100.4 ps, wire 56800 um

A trial (t2, run 28) built the tree the plan asked for: before the tree, a
hook split each gate's registers into clusters of at most 8, gave each a
buffer at its centre driven by the gate and moved the gate to the centre of
its buffers (one level, 251 buffers below 57 gates), and the builder built
the core clock's own net down to the gates (``-clk_nets {core_clk}``; without
it the builder copied 199 of the new buffers and hung them six levels
deep). The builder then takes each gate as a sink and cannot see the gate
and buffer below it, so the gated registers came out about 0.17 ns after
the rest: skew 0.706 against 0.542 ns and setup +0.197 against +0.290 ns at
the tree, with the top's skew limit of 0.8 ns across partitions and top
nearly spent. The released tree is therefore the builder's (t1); its tree
and gates take 3.80 mW against the 4.3 mW planned and release 3.0's
4.57 mW, with 568 tree buffers against release 3.0's 438 (t2 had 509),
the gates splitting the tree into 57 more branches. The one-level tree
stays open (README).

The top's tree is release 3.0's with the derivative's pre-tree hook
(section 13.7). With release 3.0's settings alone (trial t1, run 28) the
register file's and register bridge's clock gates again sat far from some
of their registers (CTS-0927: a gate 1781 ps before its last register),
the taps were balanced at 3.04 to 3.11 ns with 4 delay cells against
release 3.0's 2.61 ns, and in context the core clock skew rose to 0.67 ns
and the DAC hold fell to +0.045 ns. With the hook, five gates got a copy
for the registers on the spine's far side (``u_frame_len_gate``, the
up- and down-step gates of slots 0 and 2 and the bridge's
``u_coef_gate``), and the tree repeats at the trunk's 450 um (trial t2):
the taps reach the top's registers at 2.90 ns and the slots' at 3.22 ns
(slow corner, in context). Since the copies exist, the top's equivalence
is proved from its resets, held four cycles, as section 13.7 allows.

14.6 The top
------------

The top's own logic took 18.97 mW in release 3.0, 7.5 of it in the four
lane buffers and the stacking adder, whose registers load a word in every
core or lane cycle whether or not a slot runs. With four slots at 16.80 mW
the top's figure is 67.2 + 19.0 = 86.2 mW, 16.8 mW under the goal of
103.0 mW, so no register of the top is gated: the lane buffers and the
adder load a valid word in every cycle of the workload, and the AHB and
register file registers that load only on a write took 0.88 mW in all.
The core clock trunk is not cut for power; its two delay cells draw about
9 uW each at 150 MHz.

14.7 Power, predicted and measured
----------------------------------

Sign-off's figures over the workload (slot 0 at R = 2, typical views),
beside releases 3.0 and 4.0 (run 28; the clean sign-off's are in run 29).

============================  ============  ============  ============
Slot, class                   Release 3.0   Release 4.0   Release 5.0
============================  ============  ============  ============
SRAMs                         1.409 mW      1.056 mW      1.373 mW
flops                         14.157 mW     11.059 mW     6.516 mW
clock tree and gates          4.570 mW      5.241 mW      3.799 mW
logic, buffers, inverters     5.513 mW      5.211 mW      5.109 mW
whole slot                    25.649 mW     22.567 mW     16.798 mW
top's own logic               18.971 mW     18.666 mW     18.527 mW
top with four slots           121.6 mW      108.9 mW      85.7 mW
============================  ============  ============  ============

The top's own logic of release 5.0 is flops 11.06, clock tree and gates
3.67 and logic 3.79 mW. The slot's SRAMs keep release 3.0's two-port
macros and their power. The goals are 21.0 and 103.0 mW.

14.8 Clock insertion and the DAC hold
-------------------------------------

The revision's slot clocks its registers 1.93 ns (slow) and 0.81 ns
(fast) after its pin on average (sign-off), and its tree is deeper than
release 3.0's, since the gates add 57 branches: the flow's final report
gives 1.48 to 2.08 ns at the slow corner against release 3.0's 0.72 to
1.21 ns. The top's tree balances to the slot's timing views. In context (run 28, trial t2) the
core clock reaches every register by 3.22 ns (slow) and 1.38 ns (fast),
with 0.48 and 0.21 ns of skew across partitions and top (limits 5.1 and
0.8 ns). The top's DAC outputs hold with +0.054 ns at the fast corner in
context (release 3.0: +0.083 ns; release 4.0: +0.007 ns), against the
0.05 ns asked; the in-context check reports it as the worst hold path of
both levels. The DAC and spine registers' arrival against the slots'
clock pins was not measured against release 3.0's separately; the DAC
hold above stands for it.

15 Release 5.1
==============

Release 5.1 is release 5.0 with three mends of its RTL
(``eco/r51/rtl.patch``), laid out anew on release 5.0's floorplans,
settings and hooks. Its outlines, macro places, pins, clocks, budgets,
names and goals are release 5.0's, and every target of sections 1 to 14
holds. Its function is release 2.1's but in the three points below, where
it now follows sections 5.1 and 5.4 and the interface document as written.

==============================  ==============================================  ==========================================
Point                           Release 5.1                                     Releases 2.1 to 5.0
==============================  ==============================================  ==========================================
a lane that comes up (group     its word at frame position 1 is in the select   a zero word in place of that word
alignment or join)              register in the cycle after the release
coefficient access in the       served at its address                           served at the tap word that the filters
first two cycles in which                                                       address in that cycle
``cfg_enable`` is low
lane reset                      the read state enters reset two or three core   the read state is cleared at once, each
                                cycles after the reset falls, in step with      register when the reset reaches it; the
                                ``core_clk``; flags, late-marker term and       write side writes its first entry in
                                crossbar read are disabled at once; the write   every lane cycle while in reset
                                side writes no entry
==============================  ==============================================  ==========================================

The latency lines, section output cycles and first DAC output cycle of the
locked testbench's twelve runs are release 5.0's at both periods (``make
r51-latency``).

15.1 The crossbar's read of a lane that comes up
------------------------------------------------

A lane is read from the cycle in which its state becomes up, when its
pointer already stands on the word after its marker. That term comes from
the group release, which ends about 5 ns into the cycle at the slow corner
at the aligner, far from the crossbar at the spine: put in front of the
select register it missed the cycle by 3.5 ns at the top's clock tree. The
term is therefore registered beside the select word, one flop a slot, and
the word is zeroed behind the register while the lane is down. The select
register still loads the buffer entry with nothing between them, so the
entry path keeps its bound of section 7, and the AND gate behind it adds
about 0.1 ns to the spine path, whose slack is over 3 ns at the top
(run 31).

15.2 The lane reset on the core side
------------------------------------

The lane's read state (state, read pointer, Gray synchronizer, holds and
frame bit) is reset by a two-stage synchronizer of ``laneN_rst_n`` on
``core_clk``, cleared by the core's own reset, so the clear reaches every
register of that state after the same core edge and is timed by recovery
and removal like any reset of the domain. The write side still clears its
pointer and Gray copy at once, so for two or three core cycles the read
state is up while the synchronized pointer may jump. The released reset
synchronizer of the lane, whose output falls at once, therefore disables
the lane's ``SLIP`` and ``UNFIT`` terms, its late-marker term and its
crossbar read. Its fall reaches those terms within a few nanoseconds of
the port, a core cycle or more before the pointer's jump can pass the Gray
synchronizer, and since it can only turn each term off, a fall that meets a
core edge leaves a flag or the select word either as it was or cleared,
never wrong. The write side writes no entry while in reset, so the words
that the read state reads in those cycles stand still.

15.3 Layout
-----------

Both levels are laid out again from synthesis rather than changed by an
ECO of release 5.0's databases: the reset mend adds two flops a lane and
moves the reset of every register of the lane's read state onto a new net,
and the crossbar mend four flops, all in the top, while the slot's change
is a multiplexer on the coefficient memory's address and read. The slot
and the top use release 5.0's flows unchanged (``flow/slot_r51`` and
``flow/dcss_r51`` only point them at the new netlists). The builder's
clock tree in the slot hangs the coefficient word's 32 registers, placed
over 377 x 488 um, 6 buffer levels below their gate and one product gate's
registers 5 (release 5.0: at most 4; run 31); the gate enables keep at
least 0.2 ns of setup (``make r51-gate-enables``). The top's scan chains 21 to 23
hold 333, 333 and 332 flops (run 32) (release 5.0: 329, 329, 328), the slot's are
unchanged at 489, 489, 489 and 486.
