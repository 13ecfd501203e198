.. ==========================================================================
.. 18_release_2_0_signoff.rst: make signoff of release 2.0 from a clean clone
.. ==========================================================================

=====================================================
Run 18: ``make signoff`` of release 2.0, clean clone
=====================================================

1 Runs
======

Each attempt cloned the commit into an empty folder under the project's
parent, so that ``lock`` compared the locked limits, and ran::

    env -i PATH=... HOME=<empty folder> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
      PYTHON_EXE=... TMPDIR=/tmp make signoff THREADS=8 SIGNOFF_ARGS=--record

``make signoff`` builds both levels of release 2.0, runs the whole sign-off
of ``slot_r2``, writes the slot's delivered timing views on that run's
extraction, runs the whole sign-off of ``dcss_r2`` on them, the project's
own checks (``make r2-own-checks``) and the hand-off views, and draws the
pictures. Three attempts ran; the first two found a fault each, which was
fixed at its cause before the next.

==========  =========  ======================================================  ==========
Attempt     Commit     Result                                                  Time
==========  =========  ======================================================  ==========
a           3679e75    ``slot_r2`` SIGNOFF PASS; ``dcss_r2`` failed ``drc``    --
                       alone: NW.b (N-well spacing) at (1163.52, 913.94) and
                       (2402.88, 913.94) um
b           97836ff    both levels SIGNOFF PASS; ``make r2-spares-checks``     82 min,
                       failed at the top: ``rebuffer11928`` at (2401.7,        stopped
                       931.8) um stood 856.5 um from the nearest spare gate
                       and ``load_slew11696`` 1,039.1 um from a spare flop
c           bc62772    both levels SIGNOFF PASS, every own check passed, the   77 min
                       views built and read back
==========  =========  ======================================================  ==========

In attempt a the two markers lay in the spine at the slot branches' delay
cells. The fixed clock cells are cut out of the spine's placement
blockage, which left a slab of one or two sites between a delay cell and
its branch buffer; the filler placer keeps out of blockages, so the two
cells' N-wells stood 0.62 um apart (design review, F12). Commit 97836ff
removed the slabs narrower than 2 um after the clock tree. In attempt b
the timing and limit repairs that follow the tree then placed buffers in
those slabs, in the spine, where the spare lattice, laid out from the
global placement, has no cluster (design review, F13). Commit bc62772
removes the slabs in the final stage instead, after every repair and the
ECO, and fills them there (14 slabs, 144 fill cells): no logic cell can
reach them, and the top's sign-off figures are again those of run 17's
trial. The slot did not change in any attempt.

Attempt c took 77 minutes at 8 threads (13:18:47 to 14:35:29 by the
machine's clock): 7 for both builds, 35 for the slot's sign-off, 27 for
the top's, 5 for the own checks and 2 for the views and pictures. CI (``.ci/run``, 4 threads, empty home folder) passed
on bc62772 in 27.7 minutes while attempt c ran beside it. The final DEFs
of attempt c equal, byte for byte, those of the same commit built in the
working folder at 8 threads, and CI's slot DEF built at 4 threads; CI also
rebuilt release 1.0's slot and top to run 15's hashes.

==========================================  ================================================================
File (attempt c)                            SHA-256
==========================================  ================================================================
build/slot_r2/results/6_final.def           be0204c333bbdada0aba698f816a88b219b6c7c8abbd91b8d7772d060d602313
build/dcss_r2/results/6_final.def           cb859151fb4fd56f18e84b9d716114866f7fb6b5fa11bb8c75ff3718d4453618
build/slot_r2/synth/slot_r2.v               c85d12d8b95718a7b9ebd18411f56a83f6014c1dc14cdff476b094fb7c33a699
build/dcss_r2/synth/dcss_r2.v               99d84368a08a3ec0949eb92b971792fd245abe33e85a0abda19fb155f565cc48
build/views_r2/slot.v                       12aa494d8c51c5adff0c61bdbcf3aac48a1c769789486eaee600b86f32132a48
build/views_r2/dcss.v                       2da3a3936ddfe8148ba2fc377f9508689c9d91c08ed5587f7e9ca4c3ca297241
==========================================  ================================================================

2 Sign-off
==========

The table gives the main figures of both reports of attempt c
(``build/signoff/slot_r2/report.json`` and ``dcss_r2``). The run wrote
both configurations' rows into runs/signoff.csv (commit 76685fc).

=================================  ==================  ==================  ==================
Figure                             slot_r2             dcss_r2             Limit or goal
=================================  ==================  ==================  ==================
verdict                            SIGNOFF PASS        SIGNOFF PASS
checks passed, not applicable      29; frozen,         30; frozen,
                                   rebuilt, levels,    rebuilt, faults,
                                   faults, record      record
setup slack, slow, func            +0.761 ns           +0.838 ns           goal +0.45 / +0.40
setup slack, slow, shift           +26.517 ns          +23.294 ns          goal +0.45 / +0.40
setup slack, fast, func            +2.457 ns           +2.464 ns           >= 0
hold slack, fast, func             +0.103 ns           +0.108 ns           goal +0.05
hold slack, fast, shift            +0.103 ns           +0.095 ns           goal +0.05
hold slack, slow, func             +0.248 ns           +0.316 ns           >= 0
placed cells                       27,144              14,671
die area (goal)                    1,043,091 um2       6,666,434 um2       1,043,100 /
                                                                           6,666,500
utilization                        59.2%               68.2%
wire length                        0.980 m             3.068 m
power (workload)                   22.7 mW             107.1 mW
static IR drop                     0.023%              0.083%              <= 1.5%
DRC markers, router violations     0, 0                0, 0                0
coverage, lines / branches         100% / 100%         97.7% / 96.1%       >= 90%
mutants, all / control             96.7% / 100%        100% / 100%         85% / 70%
lane latency, worst of the runs    6.97 cycles         6.97 cycles         8 cycles + skew
DAC output rate                    1.0                 1.0                 1.0
=================================  ==================  ==================  ==================

The slot's mutant survivor is number 25, as in release 1.0 (verification
plan, section 6). The top's sign-off read the slot's delivered timing
views (``build/slot_r2/delivered``), written one corner a session on the
extraction of the slot's run.

3 Own checks
============

``make r2-own-checks`` passed every check:

* scan on the final databases and their netlists: 4 chains of the slot
  (487, 487, 487 and 486 flops) and 24 of the top, each from its input to
  its output without inversion and on one clock;
* four-state start-up of the RTL and of both synthesized netlists: no
  unknown output after reset, 233 DAC words while running;
* spares on both final layouts (section 4);
* equivalence of both final netlists with release 2.0's RTL: EQUIVALENT,
  exit 0, at both levels;
* the in-context timing: every limit met in 8 sessions (section 5).

The views of both levels were built in ``build/views_r2``, read back, and
listed with both spare-cell lists in its manifest.

4 Spares
========

======================================  ==============  ==============
Figure                                  Slot            Top
======================================  ==============  ==============
logic cells (clock tree left out)       25,915 (410)    12,150 (1,129)
clusters                                58              93
spares (gates and flops)                501 (464, 37)   787 (744, 43)
tie cells, largest fanout               174, 7          279, 7
largest distance to each gate type      120.9 to        121.4 to
                                        127.3 um        129.2 um
largest distance to a spare flop        223.4 um        241.1 um
spares and ties, share of the core      0.85%           0.20%
======================================  ==============  ==============

No spare is in use, every spare input but the flops' clocks is tied and
every spare flop is on a clock net. The pictures show the spares of each
level in green.

.. image:: slot_r2_spares.png
   :width: 600

.. image:: dcss_r2_spares.png
   :width: 720

5 In-context timing
===================

``make r2-incontext`` extracted each level with the other's wires as
grounded shapes and timed the whole design flat, both modes and both
corners (``build/incontext_r2/timing/summary.txt``). The other level
added 1.9% to 2.9% to the slots' wire capacitance and 5.0% to the top's.

=====================================  ==================  ==================  ============
Figure                                 Alone               In context          Limit
=====================================  ==================  ==================  ============
setup, slow, func / shift              +0.753 / +23.266    +0.752 / +23.252    >= 0
hold, fast, func / shift               +0.105 / +0.099     +0.108 / +0.102     >= 0
hold, slow, both modes                 +0.248              +0.248              >= 0
top's own setup, slow, func            +0.833              +0.790              >= 0
core clock insertion, slow / fast      2.713 / 1.209 ns    2.713 / 1.241 ns    <= 5.1 ns
core clock skew, slow / fast           0.380 / 0.198 ns    0.368 / 0.230 ns    <= 0.8 ns
lane clock insertion, slow / fast      1.403 / 0.607 ns    1.403 / 0.607 ns    <= 2.7 ns
lane clock skew, slow / fast           0.149 / 0.073 ns    0.149 / 0.073 ns    <= 0.5 ns
Gray pointer delay, slow / fast        0.807 / 0.289 ns    0.807 / 0.289 ns    <= 6.0 ns
Gray pointer spread, slow / fast       0.446 / 0.141 ns    0.446 / 0.141 ns    <= 1.5 ns
=====================================  ==================  ==================  ============

The core clock rows are the worst of both modes (2.696 and 2.710 ns of
insertion, 0.362 and 0.364 ns of skew, in functional mode at the slow
corner); the lane rows are lane 3's, the worst; the Gray rows are lane
0's, whose bit 0 register ends a scan chain (design review, F11; lanes 1
to 3: at most 0.41 and 0.05 ns at the slow corner). The endpoint that moved
most lost 0.229 ns of its 2.077 ns (``u_lane_aligner.frame_length_q[11]``,
scan input from ``scan_in[23]``); the net that grew most gained 0.199 pF
(top net ``net7740``). The top's Metal5 holds 1,663 mm of signal wire and
its TopMetal1 183 mm; over each slot, 97% to 100% of its Metal5 lies
within 500 um of the spine edge.

6 Pictures
==========

The routed top of attempt c, from ``build/dcss_r2/final.png``; the spare
pictures come from ``make r2-pictures``. The committed copies were reduced
to 256 colours (and the top's to 1,200 pixels wide) with ImageMagick's
``convert``.

.. image:: dcss_r2_final.png
   :width: 720
