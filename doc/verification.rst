.. ==========================================================================
.. verification.rst: test plan, reference model and test cases
.. ==========================================================================

==============================
Rocroi-DCSS verification plan
==============================

1 Approach
==========

The reference model (``model/dcss_model.py``) computes the stacked DAC output
bit for bit from the lane streams and the register settings, following the
specification (sections 4 and 5, and the interface document,
section 5). Its case generator (``model/gen_cases.py``) writes the cases
under ``tests/cases/``. The self-checking testbench (``tb/dcss_tb.sv``)
drives the ports of ``dcss`` only, reads a case, and compares the DAC output
with the model cycle by cycle. The model aligns each lane at its frame
marker, as the specification's section 5.4 leaves every lane, and holds no
time: the tracking window of section 5.3, as corrected for release 1.1,
sets only when lanes come up, which the testbench checks against the
window timer itself (section 4.1). The model is therefore the same for
both releases.

2 Case files
============

Each case file begins with one comment line naming its generator, which
``$readmemh`` skips. The line counts below count data lines only. The
committed files are the reference: regenerate a case only together with its
expected output.

2.1 Lane streams
----------------

Each lane repeats one frame of ``FRAME_LEN`` = 1024 words forever, so a slot
that starts on any frame marker sees the same input. Word 0 of every frame
carries the marker. ``lanes.hex`` holds 4 x 1024 lines; line 1024 n + k is
word k of lane n as 7 hex digits, ``{valid, frame, i[11:0], q[11:0]}`` (26
bits). A word with valid 0 may hold any I and Q in the file; the block stores
it as zero and the model does the same.

2.2 Register settings
---------------------

``regs.hex`` lists register writes to make, in order, before the lanes are
enabled: one write a line as two 8-digit hex words, address then data, ended
by the line ``ffffffff 00000000``. The list sets ``FRAME_LEN``,
``DAC_CTRL``, each slot's ``SLOT_RATE``, ``DOWN_FREQ``, ``UP_FREQ``, its
coefficient words and ``SLOT_CTRL`` with ``ENABLE`` = 0 and the slot's lane.
The testbench sets ``ENABLE`` itself.

2.3 Expected output
-------------------

``expect.hex`` holds 5 sections of 3072 lines. Section s (0 to 3) is the DAC
output when slot s alone runs, and section 4 the output when all four run,
having started on the same marker. Line n of a section is the DAC sample
``{dac_i[13:0], dac_q[13:0]}`` (28 bits, 7 hex digits) that follows from
slot outputs z[n], that is, the sample at the DAC port D_slot + 4 core
cycles after the slots' input registers hold x[n]. A slot started at n = 0
on the marker word (word 0) of its lane.

2.4 Cases
---------

The cases are listed below.

==============  ============================================================
Case            Settings
==============  ============================================================
``r2``          R = 2 in every slot, 27 MHz channels
``r5``          R = 5 in every slot, a rate that is not a power of two
``r16``         R = 16 in every slot, 3 MHz channels
``mixed``       R = 2, 3, 7 and 16 in slots 0 to 3, the sustained workload
==============  ============================================================

Every case has invalid words on some lanes. In ``r5`` slots 0 and 1 share
lane 2; in the other cases each slot takes a lane of its own, never its own
number in ``mixed``.

3 Model commands
================

The model's commands are listed below. Each exits with 1 when a check fails.

=============================================  ===========================================================
Command                                        Result
=============================================  ===========================================================
``python3 model/dcss_model.py --selftest``     tables, sine symmetry, CIC shifts, DC gain at R = 16, a
                                               tone moved by both oscillators
``python3 model/dcss_model.py --case DIR``     recomputes a case's expected output and compares it
``python3 model/gen_cases.py``                 writes the four cases
``python3 model/cic_drift.py``                 interpolator and slot at R = 16, N = 6, DC and full-scale
                                               inputs over 2 to 4 million samples, no drift (review R7);
                                               ``--prune`` truncates one bit in the third integrator and
                                               must fail
``python3 model/response.py``                  channel response at R = 2 and R = 16 (review R11)
=============================================  ===========================================================

4 Testbench runs
================

The released testbench has the twelve runs below, which sign-off runs in Verilator
and which also run in the four-state simulator. Every run checks that the
DAC output is zero and not valid while no slot runs, the exact rise of
``dac_valid``, the latency bound and the fixed latency, and that ``SLIP``,
``UNFIT`` and ``CLIP`` are clear at the end of each section.

=================  =========  ==================================================================
Run                Case       Checks
=================  =========  ==================================================================
``r2``             r2         sections 0 to 4 bit-exact; latency at most 8 cycles for the latest
``r5``             r5         lane and 8 plus its skew for the others
``r16``            r16
``workload``       mixed      all four slots for 3072 lines; ``FIGURE output_rate``; activity
                              for power between ``workload_start_ns`` and ``workload_end_ns``
``phases``         mixed      lane edges 10 ps before and after core edges at the wander
                              extremes, 6 words of skew
``wander``         r5         two alignments during 2 words of wander either way
``lane_reset``     r2         four lane resets at different pointers, one a single lane cycle
                              long; the other lanes stay bit-exact; same latency on rejoining;
                              32 rounds of all four lanes reset with their clocks stopped and
                              enabled, each lane still busy after two edges; then a group
                              alignment at the first latency
``core_reset``     r16        a refused coefficient write met by a core reset at 48 points,
                              ERROR each time; core reset in traffic and during transfers,
                              ERROR in the first ``hclk`` cycle after release, reset values,
                              bit-exact afterwards
``hreset``         r5         16 fabric resets inside writes; old or new value, never a mix; a
                              transfer in the first cycle after release is served
``running_slot``   r16        ``SLOT_RATE`` and coefficient accesses to a running slot refused;
                              register map, W1C flags, coefficient read-back, ``CLIP``; the
                              interpolating filter and the CIC interpolator each clip alone
                              in every slot
``rate_change``    r16, r2    R changed on a disabled slot in traffic, bit-exact at the new R
``late_lane``      mixed      a lane 6 words behind the others is marked ``UNFIT``; the
                              realign command brings all four up, bit-exact
=================  =========  ==================================================================

In each ``lane_reset`` round the clocks stop with the write pointers at the
round's number, and the resets are released one core cycle earlier against
the enable than in the round before, so that the 32 rounds cover every
pointer value and every count of cycles that the read state spends off.
``LANE_CTRL.WINDOW`` is 0 during the rounds, so that a lane that started
tracking by mistake reaches the marker left in its buffer within the round
and shows as up or unfit. The clocks start for good before the lanes are
enabled again, because release 1.0 arms a waiting lane's window early
(specification, section 5.3, erratum). The released testbench stays as it
is.

4.1 Release 1.1
---------------

Release 1.1 is tested by a patched copy of the testbench, which ECO 1
brings with its RTL patch. It adds the run ``early_enable``, in which lanes
are enabled before their clocks start. Sign-off takes at most twelve runs,
so the patched testbench runs ``early_enable`` after ``late_lane`` in one
simulation (``+test=late_lane +then=early_enable``): once the first test
has passed, the testbench stops the lane clocks, takes the second test's
lane settings, resets the block and runs the second test. The other eleven
runs are those of the released testbench, unchanged.

``early_enable`` uses the lanes of ``late_lane`` (lanes 0 to 2 at skew 0,
lane 3 six words behind, 2 words of wander either way) and ``WINDOW`` = 4,
a timer period P of 1024 cycles. It releases the core reset itself, so
that each tick falls 24 cycles before lanes 0 to 2 write their markers and
a lane comes up 45 to 58 cycles after the tick that ends its window. A
normal alignment with all clocks running gives each lane's reference
latency first. In each case the lanes are taken down, either by clearing
their enables or by a lane reset, their clocks are stopped, the lanes are
enabled again, and the clocks start after a distance D. The cases are
listed below. The phase is the first write against the nearest tick, in
cycles.

=====  ===========  ===========  ==================  ==============
Case   Lanes        Taken down   D (cycles)          Phase
=====  ===========  ===========  ==================  ==============
0      0            enable       683 (below P)       +512
1      1            reset        1024 (P)            -16
2      2            enable       1297 (P to 2P)      +6
3      3            reset        3300 (over 2P)      -3
4      all four     enable       567 (below P)       +300
5      all four     reset        1024 (P)            +3
6      0            reset        3281 (over 2P)      +2
7      1            enable       261 (below P)       -6
8      all four     enable       1783 (P to 2P)      +700
9      2            reset        1024 (P)            +16
10     3            enable       1491 (P to 2P)      +200
11     all four     reset        3300 (over 2P)      -24 to +24
12     all four     enable       3231 (over 2P)      -12
13     1, 2, 3      enable       683 (below P)       +600
=====  ===========  ===========  ==================  ==============

In case 11 lanes 0 and 1 start before a tick and lanes 2 and 3 after it.
In case 13 lane 0 is reset once a period meanwhile, so that it is in its
first period of tracking at every tick. Lanes 1 to 3 must then come up
after two periods of tracking and before three, and lane 0 joins them
once the resets stop. Lane 3, six words behind the others, is in the
group, because as a joining lane it would be ``UNFIT`` (section 5.4).
The wander phase of each lane is set while its clock is stopped, so that a
window that ends at the first tick after the start misses the late extreme
of the wander. Each case checks the items below.

* The lanes started are ``BUSY`` and not up before their clocks start, and
  the running lanes stay up with no ``UNFIT`` or ``SLIP``.
* The lanes started come up together, with no ``UNFIT`` or ``SLIP`` on any
  lane, no earlier than the tick that ends one full period of tracking and
  within two periods, the spread of the starts, one frame and 100 cycles.
* 512 lines of DAC output are bit-exact, and each lane's mean latency
  equals its reference latency.
* No ``SLIP`` appears during at least 900 cycles after the lanes come up,
  a whole wander cycle.

On release 1.0 every case but case 7, which has no tick between the
enable and the clock start, fails (run 12). Case 13 also fails on a copy of
the patched RTL without the bound of one held tick, whose lanes are not up
after three periods.

4.2 Release 2.0
---------------

Release 2.0 adds a second patch to the testbench, after ECO 1's, with the
run ``frame_length``, which changes the frame length in traffic. It runs
after ``hreset``, the shortest run, in one simulation
(``+test=hreset +then=frame_length``), so that sign-off still takes twelve
runs and ``hreset`` keeps its own checks. The lane sources can change their
frame length at a frame start. A frame of 2048 words is two copies of the
case's frame of 1024 words with one marker, so the case's expected output
still holds bit for bit. The lanes have no wander, because the last step
uses a tracking window of 64 cycles. The steps are listed below.

=====  ==============================================================  ==============================================
Step   Action                                                          Checks
=====  ==============================================================  ==============================================
1      all four slots running; ``FRAME_LEN`` written during the last   output bit-exact, lanes up with no ``SLIP`` or
       frame of 1024 words, the sources changed to 2048 words at the   ``UNFIT``, latency unchanged
       next frame, then back to 1024 the same way
2      ``FRAME_LEN`` set to 2048 while the sources stay at 1024        ``SLIP`` on every lane, the lanes stay up
3      the sources changed to 2048 and a realign command written       lanes up at 2048 words, output bit-exact
4      lanes disabled, sources and ``FRAME_LEN`` back to 1024, lanes   lanes up before the old frame would have
       enabled                                                         ended, with no ``SLIP``
=====  ==============================================================  ==============================================

Release 1.1, which takes a new length at once, fails step 1 with ``SLIP``
on every lane. ``make r2-frame-length-fail`` shows the run failing on a
copy of the release 2.0 RTL whose frame-length copy never reloads.

4.3 Release 2.1
---------------

Release 2.1 adds a third patch to the testbench, after release 2.0's, with
the runs ``auto_realign`` and ``far_lane``. So that sign-off still takes
twelve runs, they follow ``r2`` and ``r5`` in the same simulations
(``+test=r2 +then=auto_realign``, ``+test=r5 +then=far_lane``). The patch
also makes ``running_slot`` expect bit 9 of ``LANE_CTRL`` (``AUTO_REALIGN``)
to read back as written. Both runs give every lane the same phase, so that a lane placed
s words after the running lanes finds its marker at frame position s, and
both release the core reset themselves, so that the ticks that end the
windows fall before the markers (section 4.1) and a joining lane finds the
marker of the frame in which its window ends. Lanes 0 to 2 stay at skew 0.
Lane 3 is moved by a change of its skew while it is disabled, in reset or
without a clock, as behind a PHY that locks again at another phase. The
steps of ``auto_realign`` are listed below, with ``AUTO_REALIGN`` at 1 where
the table does not say otherwise. A realign is checked by polling
``LANE_STATUS``: the running lanes stay up until the late lane's ``UNFIT``
shows, the next poll finds every lane down, all come up together with
``UNFIT`` of the late lane alone before the second tick after they went
down, which a second realign would miss by a period, and they stay up for
two frames.

=====  ==============================================================  ==============================================
Step   Action                                                          Checks
=====  ==============================================================  ==============================================
1      ``AUTO_REALIGN`` written, then a core reset                     ``LANE_CTRL`` reads 0x0000_0040
2      lanes 0 to 2 up with lane 3 enabled and its clock stopped; the  lane 3 ``BUSY`` meanwhile; one realign; bit 9
       clock starts with lane 3 three words late                       reads back; output bit-exact at the new
                                                                       latency
3      lane 3 reset, relocked two words later                          one realign, output bit-exact
4      ``AUTO_REALIGN`` cleared; lane 3 relocked one word later        lane 3 ``UNFIT`` and down with lanes 0 to 2 up
                                                                       for two frames, a slot bit-exact meanwhile; a
                                                                       realign command brings all four up; bits 8 and
                                                                       9 read 0
5      lane 3 enabled without markers                                  for three frames lane 3 ``BUSY``, lanes 0 to 2
                                                                       up and not ``BUSY``, no ``UNFIT``, a slot
                                                                       bit-exact
6      lane 3 enabled at positions 8 and L - 8                         ``UNFIT`` and no realign for two frames, a slot
                                                                       bit-exact
7      lane 3 enabled at position L - 7                                joins with a hold of 7, no realign
8      lanes realigned at one skew; lane 3 enabled seven words late    one realign, output bit-exact
9      lanes realigned at one skew; lane 3's clock stopped for 600     all up with ``SLIP`` 1000 while stopped; after
       cycles and started two words later; then lane 3 disabled and    the start, all up with no ``BUSY`` or ``UNFIT``
       enabled                                                         for two frames, ``SLIP`` of lane 3 set again, a
                                                                       slot bit-exact; after the enable, one realign
10     each lane in turn disabled with its clock running and the       the others come up together between the
       others realigned by a write between two ticks                   second and third ticks after the write
11     lanes 0 to 2 realigned alone; lane 3 enabled one to three       the drive point whose read is done in the
       words late, each time at the same cycle against the ticks,      cycle after lane 3 finds its marker s words
       with ``AUTO_REALIGN`` = 0 and one ``LANE_STATUS`` read at a     late: its read sees ``UNFIT`` at s words and
       chosen drive point                                              not at s + 1
12     five joins of lane 3 s words late, met at that drive point by   every lane down once, then the lanes enabled
       a ``REALIGN`` write one drive point early, in the same cycle    up together once; lane 3 ``UNFIT`` but after
       and one drive point late, by a write that clears lane 3's       the early write; the last write leaves
       ``ENABLE``, and by one that clears ``AUTO_REALIGN``             ``AUTO_REALIGN`` at 0; output bit-exact
=====  ==============================================================  ==============================================

A drive point is where a transfer's address phase starts, 2 ns after an
``hclk`` edge, so successive drive points reach the core 2 or 3 cycles
apart. Step 11 finds the cycle from the ports alone, because a join
started at the same drive point a whole number of frames later repeats the
same cycles: a frame of 1024 cycles is one timer period and 384 ``hclk``
cycles. A copy of the RTL that prints the source of each realign showed the
writes of step 12 done in cycles t - 2, t + 1 and t + 4 of a marker found
in cycle t, and the write in cycle t + 1 realigning in the same cycle as the
automatic realign.

The steps of ``far_lane`` are listed below. The run shows the limitation of
group alignment of the specification, section 5.4, and prints a line
``BENCH NOTE: known weakness of group alignment`` when it occurs.

=====  ==============================================================  ==============================================
Step   Action                                                          Checks
=====  ==============================================================  ==============================================
1      all four lanes up; lane 3 reset and relocked 10 words later     lane 3 ``UNFIT``, no realign for a frame
2      realign command                                                 lane 3 up alone and lanes 0 to 2 ``UNFIT`` at
                                                                       the second time-out, unchanged for two frames
3      realign command without lane 3                                  lanes 0 to 2 up, a slot bit-exact
4      lane 3 moved 10 words ahead; realign command with all four      lanes 0 to 2 up and lane 3 ``UNFIT`` at frame
                                                                       position 7 with no lane up before, no
                                                                       automatic realign for two frames, a slot
                                                                       bit-exact without the latency check
5      lanes 0 and 1 at skew 0, lane 2 seven words behind and lane 3   lane 3 up alone and lanes 0 to 2 ``UNFIT``: lane
       10 words behind; realign command                                2, whose marker comes in the cycle of the
                                                                       first time-out, searches again with lanes 0
                                                                       and 1
=====  ==============================================================  ==============================================

On release 2.0's RTL with this testbench, ``auto_realign`` fails in step 2
with the line below. ``running_slot`` fails there too, since bit 9 reads 0,
and ``far_lane`` passes, because group alignment is the same in both
releases.

.. code-block:: text

   BENCH FAIL: late start, 3 words late: lane 3 UNFIT and no automatic realign: UP 0111 BUSY 0000 UNFIT 1000 SLIP 0000 (test auto_realign, time 46387 ns, core cycle 6184)

4.4 Slot coefficient port
-------------------------

The register file never passes a coefficient request to an enabled slot,
so the top's testbench cannot show that the slot ignores one. The testbench
``tb/slot_coef_tb.sv`` drives the ports of ``slot`` alone, at R = 2 with a
frame of 64 words, in one run that sign-off adds to the slot's own runs for
coverage and mutants. It checks the behaviour of the slot's ports given in
the interface document, section 4, as listed below.

=================================  ===============================================================
Step                               Checks
=================================  ===============================================================
slot disabled                      every request acknowledged exactly 3 cycles later, read data
                                   equal to the last word written
slot running                       a write and a read 60 cycles after the start get no acknowledge,
                                   and the output of 320 cycles equals that of a run without them
slot enabled, not yet started      a write and a read get no acknowledge
slot disabled again                every filter tap reads back as written before the runs
=================================  ===============================================================

4.5 Release 3.0
---------------

Release 3.0, the 150 MHz grade, runs release 2.1's RTL and testbench at a
core and lane period of 6.667 ns (``+period_ns=6.667``). The testbench takes
the slot's input cycle from the first nonzero DAC output, so a register
stage added inside the slot moves its idea of the input cycle with it and
the run still passes. ``make g150-latency`` therefore runs the twelve runs
of release 2.1's sign-off on release 2.1's RTL and on the grade's RTL, both
at 6.667 ns, and compares them run by run. A monitor bound into the
testbench beside it (``tests/g150/dac_monitor.sv``) prints the core cycle
of the first DAC output: the first rising edge of ``core_clk`` after which
``dac_valid`` is 1 at the next falling edge, where the testbench samples
it, with cycle 0 the first rising edge after time zero, as the testbench
counts its cycles. It also prints that cycle after each release of the core
reset. The lines compared, each in its order, are:

* each lane latency line, ``LATENCY lane N: ...``, and after a core reset,
  ``LATENCY lane N after core reset R: ...``;
* each ``FIGURE lane_latency_cycles`` line;
* the cycle of line 0 of each output section (``SECTION ... line 0 in
  cycle N``);
* the monitor's first DAC output cycle and its line for each release of
  the core reset.

The check fails when a run of either set fails, is missing or ends without
its pass line, runs at another period, lacks a lane latency line, a
``FIGURE lane_latency_cycles`` line, the first DAC output cycle or the
monitor's end line, holds a line of these forms that does not parse, or
differs in any compared line. ``make g150-latency-fail`` runs the same
comparison on a copy of the grade's RTL whose slot passes its input words
and frame marker through one more register: the testbench passes all twelve
runs, and the check reports every compared line of every run one cycle
later.

4.6 Cases reached only at 7.5 ns
--------------------------------

Some cases of the testbench are timed on the 8:3 ratio of the core clock to
``hclk`` at 7.5 ns, at which three ``hclk`` cycles are eight core cycles and
a frame of 1024 core cycles, one timer period, is 384 ``hclk`` cycles. At
6.667 ns the testbench's period is 6667 ps and three periods are 20,001 ps,
so each ``hclk`` edge falls 1 ps earlier against ``core_clk`` than the one
before, and the phase of ``hclk`` to ``core_clk`` repeats only after 6667
``hclk`` cycles. A frame (6,827.008 ns) is then 341.35 ``hclk`` cycles. The
wander is formed in whole picoseconds. Each lane edge moves up to 200 steps
either way about its mean, in a triangle of 800 edges, and a step is the
period in picoseconds divided by 100 and truncated, 75 ps at 7.5 ns and
66 ps at 6.667 ns.

The cases below are therefore reached as designed only at 7.5 ns. Release
2.1's sign-off runs them there on the same RTL through the same testbench,
and the grade's sign-off runs the twelve runs at 6.667 ns as they stand.
Each case is listed with what the testbench intends, what it reaches at
6.667 ns and the run of release 2.1's sign-off that covers the intent. A
core edge is a rising edge of ``core_clk``.

======================  ============================================  ==================================================  ===============================
Case                    Intended, at 7.5 ns                           Reached at 6.667 ns                                 Run at 7.5 ns
======================  ============================================  ==================================================  ===============================
``auto_realign`` joins  Lane 3 is enabled at the first drive point    From one frame to the next the drive point moves    ``+test=r2 +then=auto_realign``
                        from 500 cycles after a tick. Since a frame   7.008 ns against the core edges, modulo 20 ns, so
                        is 384 ``hclk`` cycles, a transfer a given    the enable and each transfer timed from it fall in
                        number of ``hclk`` cycles after the enable    one of three core cycles, set by the number of
                        meets every join in the same cycle. Step 11   frames from the timer origin to the join's tick.
                        finds the drive point done in the cycle       Drive points lie 3 cycles apart, and 2 only once
                        after lane 3 finds its marker, and the        in 6667. Step 11 compares reads of joins at
                        writes of step 12 fall in cycles t - 2, t +   different phases, and the cycles of step 12's
                        1 and t + 4 of the marker's cycle t. Drive    writes against t were not established.
                        points lie 2 or 3 cycles apart.
late-clock rounds       The enable of each of the 32 rounds is        The first round's phase recurs only 6667 edges      ``+test=lane_reset``
                        written at an ``hclk`` edge of the first      later. The search ends without it, unless one of
                        round's phase to ``core_clk``                 the 16 edges tried lies a multiple of 6667 edges
                        (``late_enable_phase``, the edge's time less  after the first round's, and the enable is written
                        that of core edge 0, modulo T). The edges     at the edge 16 after the first tried, at a phase
                        take three phases, 1,250, 3,750 and 6,250 ps  of its own. The resets are still released (8 + r)
                        after a core edge, so the search over 16      T before that edge, so the release and the enable
                        edges ends within three. The enable then      keep one phase within a round. The phase of each
                        lands a fixed number of core cycles after     round, and whether every count of cycles off is
                        its drive point, and the resets, released (8  still reached, were not established.
                        + r) T before it, hold the read state of
                        round r off r cycles longer than in round 0.
``phases`` lanes        Lanes 0 and 1, at phases of 10 and -10 ps     200 steps fall 134 ps short of 2 words, so lane 0   ``+test=phases``
                        with wander, lie 10 ps after and 10 ps        lies 144 ps after a core edge at its earliest
                        before a core edge at both extremes of the    point and 124 ps before one at its latest, and
                        wander. Lanes 2 and 3, without wander, lie    lane 1 124 ps after and 144 ps before. Lane 0
                        10 ps before and after one (7,490 ps at skew  comes within 10 ps of a core edge only at its mean
                        3 and 7,510 ps at skew 2, that is 4 T - 10    (10 ps after) and 101 steps after it (9 ps after),
                        ps and 3 T + 10 ps). Lanes 0 and 1 are 6      and lane 1 at its mean and 101 steps before it, 10
                        words apart.                                  and 9 ps before one. Lanes 2 and 3 lie 823 and 843
                                                                      ps after a core edge (4 T + 823 ps and 3 T + 843
                                                                      ps), since their phases exceed the period. Lanes 0
                                                                      and 1 stay 6 words apart.
2 words of wander       Each lane with wander moves up to 200 steps   A step is 66 ps (6667 / 100, truncated), so the     ``+test=wander`` and every run
                        of 75 ps either way, 15,000 ps or exactly 2   lanes move 13,200 ps either way, 1.980 words        with wander
                        words, 4 words peak to peak. ``wander``       (3.960 peak to peak), and lane periods step
                        aligns twice within it, and every run with    between 6,601 and 6,733 ps. The latency bound adds
                        wander checks the latency bound at the full   the same 13,200 ps, so it is checked at 1.98
                        2 words.                                      words.
======================  ============================================  ==================================================  ===============================

At 6.667 ns the worst case of the lane crossings is therefore shown by
timing, not by the testbench (design review, section 7).

4.7 Release 4.0
---------------

Release 4.0, the single-port derivative, changes the filters' memory
schedule, which depends on R, while the locked testbench runs R = 2, 5 and
16 alone. A testbench of the slot's own ports, ``tests/sp/slot_rate_tb.sv``,
therefore runs the slot against the model for every R from 2 to 16, and
sign-off adds its two runs to the slot's own runs for coverage and
mutants. Its vectors are written by ``tests/sp/gen_slot_vectors.py`` from
the model. The runs are listed below.

=====================================  ==========================================================
Case                                   Checks
=====================================  ==========================================================
every R from 2 to 16                   random taps in both halves of every word, random nonzero
                                       mixer steps and full-scale input, at least 2R + 40 frames;
                                       every output cycle against the model, the first output
                                       exactly D_slot = 40 cycles after its input
R = 2, 3, 13 and 16, long runs         3,000 to 9,300 cycles each, so that the delay-line
                                       addresses wrap; a hash of every 256 output cycles
stop and restart                       R = 3 stopped in mid-frame, R = 2 with the enable low for
                                       one cycle, R = 13 with the marker in the enable cycle; each
                                       restart equal to the model's fresh start
change of R while disabled             R changed between runs, 16 to 13 on the loaded taps
reset in traffic                       ``rst_n`` at 30% of a run at R = 2 and at 70% at R = 13,
                                       during a clip burst and in the cycle of a coefficient
                                       acknowledge; zero output from the next cycle, then a fresh
                                       run equal to the model
clip and status                        each clipping stage alone raises ``stat_clip``;
                                       ``stat_running`` and the coefficient port as in section 4.4
one-bit changes of the settings and    each bit of both frequency steps flipped alone between runs
of the coefficient request             at R = 2, with steps chosen so that even bit 0 moves the NCO
                                       table index within the run; each bit of the request's flag,
                                       address and data changed alone, with read-back, since the
                                       derivative clocks those registers only when their port
                                       differs
=====================================  ==========================================================

The single-port wrapper stops a simulation in which a read and a write
meet. ``make sp-assert-fail`` runs ``+test=workload`` on the derivative's
RTL with ``tests/sp/write_in_read.patch``, which moves the interpolating
filter's write into frame cycle 1, a read cycle: the first error is the
wrapper's, ``u_int_state: read and write in the same cycle``, while the
same run passes on the unspoiled RTL (``make sp-assert``). The schedule
itself is modelled by ``make sp-schedule`` for every R at CIC orders 3 to 5
and fails when one write is moved into a read cycle (specification,
section 13.2).

The latency check of section 4.5 compares release 2.1's RTL and the
derivative's, which now differ, through the locked testbench at both
6.667 and 7.5 ns (``make sp-latency``, 24 runs a set). Its seen-to-fail
case adds one register inside the derivative's slot
(``tests/sp/slot_extra_stage.patch``, ``make sp-latency-fail``): the
testbench passes all 24 runs, and the check reports every run one cycle
late at both periods.


4.8 Release 5.0
---------------

Release 5.0, the low-power revision, gates the clock of every slot
register that loads only with a sample, a valid word or a changed input,
and of the datapath's registers outside a run. The function at the ports
must stay release 2.1's, and a register behind a gate must hold what
release 2.1's holds whenever it is read. Four checks cover that:

=====================================  ==========================================================
Check                                  Holds
=====================================  ==========================================================
locked bench, 12 runs at 6.667 ns      the revision's RTL (sign-off's bench check) and both final
and at 7.5 ns                          netlists (gatesim)
latency check, ``make lp-latency``     release 2.1's RTL and the revision's through the locked
                                       bench at both periods, 12 runs each: every latency line,
                                       section line 0 cycle and first DAC output equal; fails on
                                       one register more in the slot (``make lp-latency-fail``,
                                       every run one cycle late while the bench passes)
slot bench, ``make lp-slot-bench``     release 4.0's slot bench (``tests/sp/slot_rate_tb.sv``)
                                       on the revision's slot: every R from 2 to 16, stops,
                                       restarts, R changes, resets in traffic and one-bit
                                       changes of every setting and request bit, against the
                                       model; joined to ``slot_lp.toml``
lockstep bench,                        the revision's slot beside release 2.1's
``make lp-lockstep-sim``               (``tests/lp/lockstep_tb.sv``, the reference's modules
                                       renamed by ``make lp-lockstep``), 400,000 cycles for each
                                       of three seeds: runs of 50 to 3,000 cycles, stops of 1 to
                                       600, markers at random offsets, rate and step changes,
                                       coefficient reads and writes while disabled and resets in
                                       traffic. Every port in every cycle, and with
                                       ``tests/lp/lockstep_inner.sv`` as a second top every gated
                                       register (the input registers while the slot is enabled,
                                       the only cycles in which they are read); fails with the
                                       datapath's clock kept for 3 cycles (``make
                                       lp-lockstep-fail``; 5 or fewer fail, 6 or more pass)
=====================================  ==========================================================

The port part of the lockstep bench joins ``slot_lp.toml`` as an extra
bench, so that sign-off's mutants run it; its inner part reads names that a
mutant build of the slot lacks and runs as a project check. Four-state
start-up (``make lp-xprop``) runs the revision's netlists, with the gates
opened in reset by their enables. Sign-off's rtl check of the slot proves
most compare points and notes that 321 of 6,696 (``u_down_mixer``'s product
and clip registers among them) rest on 20,000 random cycles, not on a full
proof.

4.9 Release 5.1
---------------

Release 5.1 mends three faults of release 5.0 that the locked testbench
does not reach. Each has a testbench of its own under ``tests/r51``, which
``make r51-mends`` runs on release 5.1's sources, where each must pass, and
``make r51-mends-fail`` on release 5.0's, where each must fail on its
fault. The table gives them.

========================  ==========================================================  ==========================
Testbench                 Holds                                                       Release 5.0
========================  ==========================================================  ==========================
``align_word_tb``         at the slot pins, after a group alignment (the first        fails: every alignment and
(top)                     enable and three ``REALIGN`` writes at three sets of lane   join delivers position 2
                          phases) and after joins of lane 2 with holds 0 to 7, the    first
                          first word that each slot takes from its lane is at frame
                          position 1, followed by every later word; the slots on
                          undisturbed lanes miss no word; the latest lane comes up
                          without a hold; a lane in reset reaches its slot as zero
                          from the second core edge after its reset falls
``coef_stop_tb``          at the slot's ports, for CIC orders 3 to 6 and R = 2, 3,    fails: 4,257 of 4,480
(slot)                    4, 5, 7, 8, 11 and 16: a read or write of word 200 in the   cases read or write the
                          cycle in which ``cfg_enable`` first reads low, the next or  tap word that the filters
                          the one after, at every cycle of the filters' frame, and    address
                          bursts of consecutive requests, some while ``cfg_enable``
                          is high; every request served exactly 3 cycles later at
                          its address, none for an ignored one, and all 256 words
                          read back as written
``lane_reset_tb``         lane 3 reset at 64 phases against the core clock (7.5 and   fails: 8 of 320 sweep
(top)                     6.667 ns) while the four lanes run, during a group          points set ``SLIP[3]``
                          alignment and during a join of lane 2, with the lane's
                          core-side registers taking their reset up to 600 ps
                          apart or a core edge late: ``SLIP`` and ``UNFIT`` stay
                          clear, lanes 0 to 2 stay up, and every slot on them
                          takes every word
========================  ==========================================================  ==========================

The skew of the lane reset is modelled in the testbench by holding some
of the aligner's lane-3 registers at their values with ``force`` for a
while after the reset reaches the aligner; the RTL has no delays of its
own. The lockstep bench of release 5.0 makes no coefficient request in the
first two cycles after ``cfg_enable`` falls in release 5.1
(``eco/r51/lockstep.patch``), since release 2.1's reference serves those
at a tap word. The latency check (``make r51-latency``) compares release
5.0's RTL and 5.1's through the locked testbench at both periods, and
``make r51-latency-fail`` sees it fail on one register more in the slot.
The locked testbench itself passes its twelve runs on release 5.1 unchanged.

5 Own checks
============

The checks below cover the targets that sign-off does not measure. Each
was seen to fail once on a spoiled input, by the target in the last column.

==============================  ============================  ====================================  ======================
Check                           Command                       Holds                                 Fails on
==============================  ============================  ====================================  ======================
floorplan and scan settings     ``make check-slot``,          utilization, aspect, keep-out, pin    ``make check-fail``
                                ``make check-dcss``           sides, macro orientation and pin
                                                              edges, routing layers, chain sizes
placed design                   ``make ci-place``             unconstrained endpoints, unmatched    ``make
                                                              constraints, illegal macros, open     check-placed-fail``
                                                              supplies
scan chains                     ``make check-scan-slot``,     every chain traced in the final
                                ``make scan-sim``             database, and shifted through in the  ``make scan-sim-fail``
                                                              final netlist
four-state start-up             ``make xprop``                no unknown control or DAC output      ``make xprop-fail``
                                                              after reset, RTL and netlists
equivalence                     ``make equiv-slot``,          final netlists against the RTL, scan  ``make equiv-fail``
                                ``make equiv-dcss``           held off
flat timing                     ``make flat-timing``          Gray pointer delay and spread, clock  a missing input or
                                                              insertion and skew over both levels,  section fails
                                                              at both corners
in-context timing (release      ``make r2-incontext``         each level extracted with the other   ``make incontext-fail``
2.0)                                                          level's wires and without, slack in
                                                              both modes and corners, clock and
                                                              Gray figures, as flat timing
spare cells (release 2.0)       ``make r2-spares-checks``     count of each type, 150 um to each    ``make
                                                              gate type and 300 um to a flop from   spares-check-fail``
                                                              every logic cell, tie fanout, flop
                                                              clocks
floorplan with spares           ``make check-slot_r2``,       the released floorplan check on the   ``make check-fail``
(release 2.0)                   ``make check-dcss_r2``        layout without spares and ties, and
                                                              their own utilization
stage inputs                    every stage of the make       a missing input stops the stage       ``make
                                files                                                               stage-missing-fail``
grade latency (release 3.0)     ``make g150-latency``         lane latency lines and figures,       ``make g150-latency-fail``
                                                              section line 0 cycles and first DAC
                                                              output cycle of the twelve runs at
                                                              6.667 ns equal to release 2.1's
derivative latency (release     ``make sp-latency``           as above, at 6.667 and 7.5 ns, on     ``make sp-latency-fail``
4.0)                                                          the derivative's RTL
single-port schedule (release   ``make sp-schedule``,         no read and write in one cycle, no    ``make sp-schedule``
4.0)                            ``make sp-assert``            read before its write, in the model   (spoiled model), ``make
                                                              for every R and in the testbench      sp-assert-fail``
pins (release 4.0)              ``make sp-pins``              each pin's edge, layer and order      ``make sp-pins-fail``
                                                              against release 3.0's abstracts
equivalence of the top          ``make equiv-dcss_sp``        the top's final netlist against the   ``make equiv-dcss_sp-fail``
(release 4.0)                                                 RTL from any power-up state; where
                                                              the tree hook copied a clock gate,
                                                              from the resets held four cycles
mends (release 5.1)             ``make r51-mends``            the three mends' benches pass on      ``make r51-mends-fail``
                                                              release 5.1's sources                 (release 5.0's sources)
latency (release 5.1)           ``make r51-latency``          latency lines, section line 0 and     ``make r51-latency-fail``
                                                              first DAC output cycles equal to
                                                              release 5.0's at 6.667 and 7.5 ns
==============================  ============================  ====================================  ======================

6 Mutant survivors
==================

Sign-off's mutant check passes at both levels, and for releases 1.1 and
2.1 on the patched testbench and RTL. The survivors of its draws are listed below with the test that now catches each, or the reason why the
testbench cannot reach it. Each mutant was applied by hand to a copy of the
RTL and seen to fail the run named, while the unchanged RTL passes every
run. The slot's coefficient port is also tested by a testbench of the slot
alone (section 4.4), which catches the first of its two mutants. The second
passes every run of both testbenches.

=========================  ===================================  ==================================================  ================
Unit                       Mutation                             Test that catches it, or why none can               Run
=========================  ===================================  ==================================================  ================
CIC interpolator, Q clip   ``&top_bits`` stuck at 1 in          the CIC interpolator alone clips, on Q only, in     ``running_slot``
                           ``round_saturate`` (slot level),     every slot
                           the clip detector stuck off
                           (slot 1, top level)
interpolating filter       clip flag stuck off                  the interpolating filter alone clips, in every      ``running_slot``
                                                                slot
lane 3 reset synchronizer  write side's second stage without    round 31: a reset with the clock stopped leaves     ``lane_reset``
                           reset                                the pointer at 31, the first edge steps it to 0
                                                                and starts the tracking, and the lane comes up
                                                                with no word written
register bridge            ``complete`` inverted in the error   a refused coefficient write met by a core reset     ``core_reset``
                           response register's load             40 ns after its address phase ends with OKAY,
                                                                because the response register is reloaded during
                                                                the reset, when the slot reads as disabled
lane aligner, lane 1       ``S_OFF`` case stuck off for the     round 8: the read pointer, stepped while the lane   ``lane_reset``
                           read pointer                         was off, shows a fill of 9 with the write pointer
                                                                still, and the lane tracks and comes up with its
                                                                clock stopped
slot coefficient port      ``!enabled`` stuck at 1              a write and a read of a coefficient word while the  ``slot_coef_tb``
                                                                slot runs are acknowledged, where the slot's port
                                                                must ignore them (interface document, section 4).
                                                                The top cannot reach it, because the register
                                                                file refuses such an access (section 8.4).
slot coefficient port      ``coef_access`` stuck at 1 in the    not reachable. The memory still reads only when     none
                           read enable                          it is enabled, so only the output register loads
                                                                more often. It then differs only after a core
                                                                reset cuts a filter read, until the next read,
                                                                while ``coef_rdata`` is not valid without
                                                                ``coef_ack`` (interface document, section 4).
                                                                This holds at the slot's own ports too.
lane aligner, lane 3,      ``group_starting`` stuck at 0 in     case 13: lanes 1 to 3, held back at every tick by   ``early_enable``
ECO 1                      the hold count's logic: the one      lane 0 entering tracking once a period, do not
                           held tick is never marked            come up within three periods
lane aligner, release 2.1  ``state_q == S_START`` stuck at 1    step 10, for the mutant on any lane: the lanes      ``auto_realign``
                           in the first-period term: a lane     come up a period late, held back by a disabled
                           with a fill of 9 in any state        lane whose clock runs, with a fill of 9 in every
                           counts as in its first period        cycle, or by a tracking lane with a fill of 9
lane aligner, lane 2,      a marker found in the cycle of       step 5: lanes 2 and 3 come up where lane 3 must     ``far_lane``
release 2.1                the group's first time-out is        come up alone
                           held instead of searched for again
=========================  ===================================  ==================================================  ================

For release 2.1 the check catches 30 of 30 mutants and 20 of 20 in
control logic. None of them lies in the logic that release 2.1 adds, so
seven mutants of it were applied by hand, and each fails ``auto_realign`` or
``far_lane``: ``any_up`` dropped from the late marker (``auto_realign``, step
2, where the released group realigns again, and ``far_lane``, step 5), its
limit of 7 made 6 (step 8) or 15 (step 6), the late marker taken from a lane
in any state (step 3), ``AUTO_REALIGN`` without its reset (step 1), the
realign taken without ``AUTO_REALIGN`` (step 4) and bit 8 of ``LANE_CTRL``
read as 1 (step 1). A second draw (``--seed 2``) left the
two aligner survivors of the last rows of the table, and nine in units that
release 2.1 does not change, which remain open.

Release 3.0 changes no RTL, so the bars of the mutant check are met by the
draw of the grade's sign-off on units that are unchanged, and no survivor
can lie in a changed unit, since there is none.

Release 4.0 changes the filters, the CIC units, the phase accumulators
and the slot's input registers. Sign-off's draw on the derivative's slot
catches 28 of 30 mutants and 18 of 20 in control logic with the locked
testbench alone, which is what binds at a release, and 94 control mutants
were set aside by its rules (idle RAM pins, unused reads, scan mode) and
drawn again (run 26). The top's draw, on the same slot RTL through the
locked testbench, left two survivors in the slot. The survivors are listed
below. One was then caught by a better test in the slot bench; the others
change no output, so no test can catch them. Five more mutants of the same
comparators (bits 0 and 31 of the down step, bit 5 of the address, bit 17
of the data and the write flag) were applied by hand and fail the slot
bench too.

=========================  ===================================  ==================================================  ================
Unit                       Mutation                             Why no test catches it                              Run
=========================  ===================================  ==================================================  ================
decimating filter          ``pending`` (held samples) without   after reset the decimator's run is low and clears   none
                           its reset                            the count in the first cycle; a held word written
                                                                before that goes to an address that the next run
                                                                writes before it reads it
interpolating filter       ``pending`` stuck at 1 in ``pending  the newest word is written again, to the same       none
                           && !store``                          address with the same data, in every cycle
                                                                without a read, which changes no word of the
                                                                memory
slot coefficient port      ``coef_access`` stuck at 1 in the    as release 1.0's survivor above                     none
                           read enable
interpolating filter       ``!store`` stuck at 1 in the term    as the survivor two rows above: the newest word is  none
(top's draw)               of ``pending``                       written again with the same data
slot settings (top's       bit 2 of ``cfg_up_freq`` inverted    caught now: the settings register misses a change   ``slot_rate_tb``
draw)                      in the settings gate's comparator    of that bit alone, which the slot bench makes for   ``+part=2``
                                                                every bit of both steps and checks against the
                                                                model (run 62 of the part)
=========================  ===================================  ==================================================  ================

Release 5.0 changes the slot's CIC units, filters, mixers, NCOs and input
registers (clock gates only). Sign-off's draw on the revision's slot
catches 30 of 30 mutants and 20 of 20 in control logic with the slot
bench and the lockstep bench's port part beside the locked testbench, and
96.7% and 95.0% with the locked testbench alone, which is what binds at a
release (run 28). The locked testbench alone leaves one survivor,
``coef_access`` stuck at 1 in ``u_coef``'s read enable, the unreachable row
of the table above: the lockstep bench compares ``coef_rdata`` with release
2.1's in every cycle, valid or not, and catches it. The top's draw in run
28 left one survivor in the slot, ``enabled`` without its reset (control),
which the slot's own draw does not reach and no test can catch: in the
first cycle after a reset ``in_frame_reg``, which is reset, holds ``start``
low whatever ``enabled`` holds, and the next edge loads ``enabled`` from
``cfg_enable``, so no output differs.
