.. ==========================================================================
.. 22_g150_layout.rst: 150 MHz grade, budget and layout
.. ==========================================================================

==================================================
Run 22: the 150 MHz grade, budget and layout
==================================================

1 Release 2.1 at 6.667 ns
=========================

Release 2.1's routed levels (``slot_r2`` and ``dcss_r21``) were timed at
6.667 ns with the grade's constraints (``constraints/g150``) on their own
sign-off extraction, with no new layout, alone (``scripts/g150_paths.tcl``,
classes by ``scripts/g150_classes.py``) and flat in context
(``make incontext-timing`` with the grade's top SDC). The table lists every
class of paths below the grade's goal of +0.20 ns at the slow corner, with
the shares of its worst path. Skew is the capture clock less the launch
clock, after pessimism removal.

=====================================================  =========  ====  =====  ======  =====  =====  ======  =================================
Class                                                  Slack      Ends  Depth  Launch  Cells  Wires  Skew    Fix
=====================================================  =========  ====  =====  ======  =====  =====  ======  =================================
u_dec_state read to ``sample_i`` (decimator)           -0.080 ns  16    2      5.594   0.506  0.010  -0.095  SRAM read clock ahead (plan 12.2)
u_int_state read to ``sample_i`` (interpolator)        +0.044 ns  16    2      5.577   0.495  0.009  -0.008  same
u_dec_state read to ``sample_q``                       +0.052 ns  16    2      5.574   0.417  0.004  -0.095  same
u_int_state read to ``sample_q``                       +0.140 ns  16    2      5.570   0.396  0.002  -0.033  same
u_coef read to ``coef_word``                           +0.146 ns  32    2      5.484   0.498  0.003  -0.010  same
``rst_n`` into the slot (release 2.1's 3.0 ns budget)  +0.183 ns  3     14     --      2.886  0.062  +1.025  budget 2.65 ns (plan 12.3)
=====================================================  =========  ====  =====  ======  =====  =====  ======  =================================

Every other class of the slot had +0.319 ns or more, the top alone +0.410
ns (a slot's scan output through the spine). In context the top read
+0.317 ns and every slot -0.081 ns (the first class), hold +0.102 ns or
more. With the grade's budget of 2.65 ns the reset and settings class left
the list. No class called for an RTL change: the grade's RTL is release
2.1's.

2 Layout of the grade
=====================

Both levels were laid out from release 2.1's RTL synthesized at 6.667 ns,
on release 2.0's floorplan and flow settings. The trials below were judged
at placement, the tree and global routing, and the figures are the flow's
own at the end of each (slow setup, fast hold).

=====  ==================================================  ==================  =================================
Trial  Change                                              Result              Cause found
=====  ==================================================  ==================  =================================
s1     slot, SRAM read clocks advanced by 0.35 ns          +0.395 / +0.110 ns  the pin placer moved 209 of the
       (``flow/g150/slot_post_cts.tcl``)                                       slot's 218 pins on the new netlist
s2     slot, release 2.0's pins fixed before the pin       +0.336 / +0.109 ns  pins as release 2.0's (pin check)
       placer (``flow/g150/pins.tcl``)
t1     top on s2                                           -0.451 / +0.113 ns  lane 2's inputs: shift-mode hold
                                                                               cells against functional setup
t2     top, no skew on purpose (``-max_skew 0``)           no change at the    taps' trees 1.2 ns deeper than
                                                           tree                release 2.0's (register file gates
                                                                               eight levels below the east tap)
t3     top, tree repeat distance 200 um                    +0.358 / +0.094 ns  taps at 2.7 ns, lane skew 0.23 to
                                                                               0.26 ns
s3     slot, scan port budgets 3.34 ns (sign-off's rule    +0.364 / +0.076 ns  sign-off's ``sdc`` check wants
       of half the cycle)                                                      half the cycle at least
t4     top on s3                                           spares stopped      squares on the spine with no free
                                                                               cluster site within 240 um
t5     top, places on the edge of a blocked area dropped   +0.431 / +0.112 ns  768 spares in 91 clusters, taps at
       from the spare hook's list (``flow/g150``)                              2.61 ns, lane skew 0.17 to 0.25 ns
=====  ==================================================  ==================  =================================

The sign-off configurations with their goals (+0.20 ns of setup, +0.05 ns
of hold, both modes, both levels) were committed after trial s1, while the
top's first layout ran and before any sign-off run; they were never changed.

Trial s1's SRAM read clocks, from the hook's report:

==============================  ===========  ===========  ==========
Pin                             Lead before  Lead after   Captures
==============================  ===========  ===========  ==========
u_dec_state/u_macro/B_CLK       0.002 ns     0.358 ns     32
u_int_state/u_macro/B_CLK       0.007 ns     0.340 ns     32
u_coef/u_macro/A_CLK            0.004 ns     0.341 ns     32
==============================  ===========  ===========  ==========

With release 2.0's tree settings the grade's top hung the register file's
clock gates eight levels below the east tap, padded to the depth of the
deepest branch, and the post-tree hook then delayed the slot branches to
4.0 ns with 13 delay cells, which put the slots' registers past the 5.1 ns
limit on insertion. Release 2.0's own placement, built again by the same
tool here, still gave its 2.43 ns, so the cause lies in the grade's
placement; no setting of skew changed it, and the period (7.5 ns tried on
the same placement) did not either. At a repeat distance of 200 um the
builder reached the taps' registers at 2.9 ns; 250 and 300 um gave 3.7 and
3.8 ns. The grade keeps 200 um and the flat check of insertion and skew
(section 4 of run 23) confirms it.

The spare hook of release 2.0 counts a point on the edge of a blocked area
as free. On the grade's placement its lattice of squares came to rest with
nine squares along the spine, whose only places were 48 points on the
south slot row's edge (slot pins projected out of the macro), and no
cluster fits within 240 um of them: the spine and the channel carry wires
only. The grade's copy of the hook drops the 60 places that a box of
0.1 um round them does not fit, and the spare check then finds every rule
met (section 3).

3 Final layouts
===============

Trials s3 and t5 are the grade's layouts. The flow's own figures at the
end, and the project's checks run on them before sign-off, are below.

=======================================  ==================  ==================
Figure                                   Slot (s3)           Top (t5)
=======================================  ==================  ==================
setup, slow, func (flow)                 +0.364 ns           +0.431 ns
hold, fast, func (flow)                  +0.076 ns           +0.112 ns
floorplan check, cells and macros        56.9% (placed,      67.7%
                                         without spares)
spares                                   501 (464 gates,     768 (728 gates,
                                         37 flops)           40 flops)
largest distance to a gate / a flop      123.5 / 237.4 um    123.1 / 239.9 um
pins against release 2.1                 218, none moved     see run 23
=======================================  ==================  ==================

Equivalence of both final netlists with the grade's RTL, the scan shift
simulation of all 28 chains, the four-state start-up on the slot's
synthesis and the top's final netlist, the Metal5 keep-out (and its
seen-to-fail case) and the latency check (12 runs equal to release 2.1's)
passed on these layouts.

A whole sign-off of the slot on these layouts (``signoff run
signoff/slot_150.toml``, working folder, 6 threads, 36 minutes) passed 29
checks with setup +0.371 ns and hold +0.086 ns, every goal met, and failed
only ``record``, since runs/signoff.csv had no rows for the grade yet; the
clean run of run 23 records them.
