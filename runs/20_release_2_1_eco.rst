.. ==========================================================================
.. 20_release_2_1_eco.rst: metal-only change of release 2.0's top
.. ==========================================================================

===================================================
Run 20: release 2.1, metal-only change of the top
===================================================

1 Change
========

Release 2.1 adds ``LANE_CTRL.AUTO_REALIGN`` (design review, E4) and takes
lane 0's scan-out branch off its Gray pointer net (F11), in release 2.0's
spare cells and in metal alone. The slot stays release 2.0's. The RTL
change (``eco/r21_rtl.patch``) adds two registers at the register file
(``auto_realign_q`` and ``late_marker_q``), the read-back of bit 9 and
the aligner's late marker. Its synthesis is the reference of the edit
list and of the equivalence checks, and is not laid out.

The logic table (``eco/r21_logic.tsv``) gives the gates of the change by
spare type, and names each release 2.0 net that they read with the
function that it must have over the registers. ``scripts/r21_edits.py``
checks those functions on 8,192 random vectors, takes a spare of each
type near the logic it joins, repeats new nets longer than 500 um with
spare buffers, lists the nets that cross a spare output that now drives,
and simulates the patched release 2.0 netlist against the new synthesis
at every register. The list it writes (``eco/r21_edits.tsv``) is
committed; ``make r21`` writes it again and fails when it differs.

==============================  ==================================================
Figure                          Edit list
==============================  ==================================================
spares used                     19: inv 3, buf 3, nand2 3, nor2 2, a21oi 2,
                                o21ai 1, mux2 3, flop 2
flops and their clocks          ``late_marker_q`` on spare_c19_flop and
                                ``auto_realign_q`` on spare_c84_flop, both leaves
                                of ``clock_tap_east_2`` (``core_clk``, ungated);
                                scan pins tied, reset on the core reset
nets                            62: 19 new, 37 whose pins change, 6 that crossed
                                a spare output that now drives
tie cells left without a load   none
patched netlist against the     equal at 2,723 registers and every functional
new synthesis                   output on 8,192 vectors
==============================  ==================================================

The two new flops keep their scan pins tied and stay out of the chains, so
the chain lengths and order of release 2.0 hold (the scan check of the
final layout and netlist passes); joining a chain by metal alone would
have cut a release 2.0 link and needed a hold repair on it.

2 Layout attempts
=================

The goals of ``signoff/dcss_r21.toml`` were set before the first layout:
no cell added, removed, moved or resized, at most 116 nets rerouted, and
release 2.0's slack goals. Each attempt below was judged by sign-off's
``frozen``, ``slack``, ``electrical``, ``routing`` and ``antenna`` checks,
and the third by the whole sign-off. Attempt a was timed on the slot's
stage views, since the slot's delivered views were still being written;
the others on the delivered views.

==========  ==============================================================  ==============================
Attempt     Layout                                                          Result
==========  ==============================================================  ==============================
a           edits and incremental routing of the 58 changed nets on the     nets rerouted 173; the trigger
            whole database                                                  crossing (inverter, 681 fF,
                                                                            2.89 ns slew) over the
                                                                            driver's 600 fF and the
                                                                            2.51 ns limit
b           every other net held as special wiring of the same shapes;      setup -0.093 ns, fanout 9 on
            the nets over the spare outputs now driven rerouted; the        one reset net; ``equiv``
            crossing on a rule 1.5 times as wide and three times as         failed at ``late_marker_q``
            spaced; antennas cured by metal bridges alone
c           spares chosen by the logic they join, within the fanout limit   every check passed (section 3)
            of 8; the late marker taken from the lanes that find their
            marker (RTL)
==========  ==============================================================  ==============================

In attempt a the router moved 115 neighbours of the changed nets, most of
them to reach spare outputs that release 2.0 had left open and crossed
with other wires, and the trigger's one wire across the slots, where no
spare buffer stands, loaded its inverter beyond its limit (design review,
G9 and G10). Attempt b routes the changed nets alone, with the others held
(``scripts/def_hold_nets.py``); six nets lay over the spare outputs that
now drive and are routed again with them. Its readback gates went 300 um
from the read multiplexer and cost 1.25 ns on a 6.0 ns crossing bound,
its flop took a reset net that already drove eight pins, and the formal
check found that ``|unfit_set`` differs from the lanes that found their
marker at frame lengths below 16, which the registers never allow but
random simulation did not reach. Attempt c places the timing-relevant
gates beside the logic they join, keeps every net within its fanout, and
defines the late marker from the lanes that found their marker (RTL and
logic table); the random vectors now also bias the frame length low.

3 Sign-off of attempt c
=======================

The whole sign-off of ``dcss_r21`` on attempt c's layout gave SIGNOFF PASS
but for two items of the project: the bench ran 13 simulations against a
limit of 12, so the two new runs now follow ``r2`` and ``r5`` in theirs,
and the figures had no row in runs/signoff.csv yet. The slot's sign-off
(``slot_r2``, release 2.0's layout) gave SIGNOFF PASS, and its delivered
timing views were written on it. The table gives the top's figures against
release 2.0's (run 18).

=================================  ==================  ==================  ==================
Figure                             dcss_r2, run 18     dcss_r21            Limit or goal
=================================  ==================  ==================  ==================
setup, slow, func                  +0.838 ns           +0.782 ns           >= +0.40 ns
setup, slow, shift                 +23.294 ns          +23.293 ns          >= +0.40 ns
hold, fast, func                   +0.108 ns           +0.108 ns           >= +0.05 ns
hold, fast, shift                  +0.095 ns           +0.095 ns           >= +0.05 ns
cells added / removed / moved /    --                  0 / 0 / 0 / 0       0 each
resized
nets rerouted                      --                  66                  <= 116
placed cells                       14,671              14,671              about 15,000
power, with the slots              107.1 mW            107.1 mW            --
static IR drop                     0.083%              0.083%              <= 1.5%
lane latency, worst run            6.97 cycles         6.97 cycles         < 8 cycles + skew
=================================  ==================  ==================  ==================

The new worst setup path runs from the bus's held address through the
lane-control write decode and the new AND-OR-invert in front of
``REALIGN``'s register (+0.782 ns, against a 6.0 ns bound of the bus
crossing); the next, into the read data register, keep +0.839 ns. The late
marker reaches its flop at the register file with +1.98 ns alone and
+1.82 ns in context. Sign-off counts 66 nets whose wiring differs from
release 2.0's, against the 62 of the edit list. The DEFs show the others:
clock nets with their non-default rule, some of whose segments beside the
new wires the router marked as tapered, out of that rule's wider spacing,
covering the same metal (7 nets differ in the DEF's text: segments marked
tapered, and in three of them a segment split in two at a point on it). The frozen check's ``clock_tree`` item, which compares the tree's
cells, places and sinks, passes.

The own checks ran on the same layout: the scan chains of both final
netlists shift (``r21-scan-sim``: 24 chains of the top, lengths 89 to
487), the four-state start-up passes on release 2.1's RTL and on the final
top netlist (``r21-xprop``), the final top netlist is equivalent to
release 2.1's RTL (``equiv-dcss_r21``), the spare check passes with the
four gaps of the integration notes, section 10.1 (``r21-spares-check``),
no top Metal5 lies within 2 um of a slot's spine-side SRAM
(``r21-metal5``), and the changed-mask list names 11 back-end layers and
no front-end one (``r21-masks``). The in-context timing met every limit in
its 8 sessions; the table gives its figures against release 2.0's.

=====================================  ======================  ======================
Figure (slow corner unless fast)       Release 2.0, run 18     Release 2.1
=====================================  ======================  ======================
flat setup, alone / in context         +0.753 / +0.752 ns      +0.753 / +0.715 ns
flat hold, fast, alone / in context    +0.099 / +0.102 ns      +0.099 / +0.102 ns
core clock insertion / skew, in        2.710 / 0.364 ns        2.710 / 0.364 ns
context
lane 0 Gray delay / spread             0.807 / 0.446 ns        0.406 / 0.045 ns
lanes 1 to 3 Gray delay / spread       <= 0.41 / 0.05 ns       <= 0.41 / 0.05 ns
capacitance added, slots / top         1.9-2.9% / 5.0%         1.9-2.9% / 5.0%
=====================================  ======================  ======================

In context the top's worst setup endpoint is a slot's scan output at
+0.715 ns; the new paths lose at most 0.17 ns to the other level's wires
(the late marker into its flop, +1.98 to +1.82 ns).

4 Checks seen to fail
=====================

Each check that release 2.1 adds was run once on a spoiled input, in the
working folder on attempt c's layout. The lines below are from their logs.

======================  ==========================================  ============================================
Check                   Spoiled input                               Result
======================  ==========================================  ============================================
``r21-edits``           committed list with one inverter exchanged  exit 1, ``FAIL the edit list differs``
                        for another
``r21-edits``           ``late_marker_q`` forced onto               exit 1, ``spare_c00_flop is clocked by
                        ``spare_c00_flop``                          clknet_leaf_3__00290_, no leaf of the
                                                                    ungated core clock``
``r21-spares-check``    unused ``spare_c16_o21ai`` removed          exit 1, o21ai: 252 logic cells beyond 150 um,
                                                                    ``a gap not explained by the edit list``,
                                                                    232.3 um; exit 2 on a missing list
``r21-metal5``          a Metal5 wire across u_slot0's keep-out     exit 1, ``1 Metal5 shapes of the top within
                                                                    2 um of a slot's spine-side SRAM``
``r21-masks``           one inverter of the top moved by one site   exit 1, 6 front-end layers (Activ, GatPoly,
                                                                    Cont, pSD, NWell, prBoundary); one Metal2
                                                                    rectangle added gives exit 0 with Metal2
                                                                    alone; exit 2 on a missing GDS
======================  ==========================================  ============================================

5 Clean ``make signoff``
========================

Commit d837f1b was cloned into an empty folder under the project's
parent, so that ``lock`` compared the locked limits, and built and signed
off with::

    env -i PATH=... HOME=<empty folder> PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
      PYTHON_EXE=... TMPDIR=/tmp make signoff THREADS=8 SIGNOFF_ARGS=--record

It ended with exit 0 after 94 minutes (5,623 s, 19:32 to 21:05 by the
machine's clock), CI running beside it for the first 23 minutes. Both
levels gave SIGNOFF PASS (``slot_r2``: 29 passed, ``dcss_r21``: 31
passed), every own check passed, the views were built and read back (30
files and the manifest in ``build/views_r21``), and release 2.0's final
DEFs and netlists rebuilt to the hashes of run 18. The release 2.1 top
rebuilt byte for byte as in the working folder. The lines below are from
its log and reports.

::

    SIGNOFF PASS slot_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed
    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS dcss_r21: 31 passed; not applicable: rebuilt, faults, record
    SCAN PASS: 24 chains of dcss
    XPROP PASS: no unknown output after reset, 233 DAC words while running
    pass  11 layers differ, 0 front-end and 11 back-end
    pass  no Metal5 shape of the top within 2 um of a slot's spine-side SRAM
    PASS: every limit met in 8 sessions
    pass  build/dcss_r2/results/6_final.def cb859151..., as in run 18

==========================================  ================================================================
File                                        SHA-256
==========================================  ================================================================
build/dcss_r21/results/6_final.def          1d529b34afcce5fec594b37bd7855a361005c63224fafd49632f068257539ed4
build/dcss_r21/results/6_final.v            d955ca9ea8e0e9310d45f2ac7adbf4f71c65c2339faa020588a81d9947c806c4
build/dcss_r21/synth/dcss_r21.v             fbbe762e5afdf6c9b8cd153dc89261f0c7f854e68c1ec0e9f25d4104134c4799
build/slot_r2/results/6_final.def           be0204c333bbdada0aba698f816a88b219b6c7c8abbd91b8d7772d060d602313
build/dcss_r2/results/6_final.def           cb859151fb4fd56f18e84b9d716114866f7fb6b5fa11bb8c75ff3718d4453618
==========================================  ================================================================

The run wrote the top's figures into runs/signoff.csv, and the slot's rows
came out as release 2.0's; commit 9bbca33 holds them.

6 Not checked
=============

The top's DRC runs the kit's main rules only and neither level's DRC
checks density, as for release 2.0. A ``REALIGN`` write landing exactly in
the cycle before or in the cycle of a late marker, and a write in that
cycle that clears ``AUTO_REALIGN``, are stated by the specification and not
reached by the testbench's clock phase (verification plan, section 4.3).
The two flops in use stay out of the scan chains, so their logic is not
tested by scan.
