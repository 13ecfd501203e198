.. ==========================================================================
.. 13_eco1.rst: functional ECO 1 on release 1.0's routed top
.. ==========================================================================

==============================================
Run 13: functional ECO 1 of the top
==============================================

1 Change
========

ECO 1 brings the corrected tracking window (specification, section 5.3)
into release 1.0's routed top. The patch changes the next state of 48
registers of the lane aligner, each lane's ``armed_q``, ``state_q``,
``read_pointer_q`` and ``hold_q``, and adds no register. The patched RTL
was synthesized with the released settings and compared with the released
routed netlist. Every gate of the changed registers' cones was copied
until it reached a routed net proved equal to it by exhaustive simulation
over its inputs, or over the nets already matched below it; 4 of the 48
registers were proved unchanged. The edits were planned, and the frozen
goals set, before the first layout run.

=======================================  ==============  ==============
Figure                                   Planned         Goal
=======================================  ==============  ==============
gates copied                             464             --
gates left dead, swept                   396             at most 403
register inputs moved                    44              --
cells added, repairs included            --              at most 545
cells of release 1.0 moved               0               0
nets routed again                        about 1,200     at most 2,350
=======================================  ==============  ==============

The edited routed netlist was proved equal to the patched RTL before any
layout run, and the released netlist unequal to it.

2 Layout runs
=============

The first layout ran the stages as planned: the edits, placement of the
new cells alone with every release cell locked, routing of the changed
nets, and the released timing ECO in both modes. It reached setup
-3.139 ns before the timing ECO, which then added 322 buffers (786 cells
added in all, over the goal of 545). The worst path ran from the window
timer, which the release placed beside the register file in the east,
into new gates in the west: the edits had hung eight new loads on the
timer tick's root net, whose driver ``_06344_`` then drove 0.51 pF with a
slew of 6.5 ns, ahead of the repeaters that the release had already put
on that signal. The new cells whose inputs were such roots also started
their placement far east and were pulled back by up to 1 mm.

The edits now read each matched signal from its copy behind buffers and
inverter pairs whose driver stands nearest the changed registers. The new
cells then landed within 18 um of their start places (4.6 um on average),
and setup before the timing ECO was -0.914 ns. The remaining miss was the
depth of the copied logic behind the frame-length compare, on a path
that starts at ``frame_len_q[2]`` in the east. A sizing session before the
released timing ECO, with the release's cells held, now sizes the new
gates on the routed wires, puts a buffer behind each new gate that misses
and drives more than 0.04 pF (four, none of which has a larger size in
the kit), and gives a release repeater on a missing path that drives over
0.15 pF its largest size where the sites beside it are free. That was
``rebuffer4591``, the inverter at the east end of the 2.5 mm frame-length
wire. Setup then reached +0.100 ns and the timing ECO found nothing to
repair. The repair's own buffering, tried first in that session, added
115 to 140 buffers for the last 0.1 to 0.9 ns each time, because it
prices the wires still to be routed as longer than they come out.

.. image:: dcss_eco1_cells.png
   :width: 480

The final layout's new cells (highlighted) among the lane aligner's, west
of the slots' edge (about 470 x 480 um).

The first whole sign-off of that layout failed on fanout alone: seven nets
that the new gates read, register outputs and buffered copies, had 9 or
10 loads against the kit's limit of 8. The edits now hand a new load to a
copy with room, nearest first, and else split the new loads off behind a
buffer of their own (7 buffers).

=====================================  ==========  ==========  ==========
Layout                                 Setup       Cells       Cells
                                       before ECO  added       removed
=====================================  ==========  ==========  ==========
roots of the signals                   -3.139 ns   786         396
nearest copies                         -0.914 ns   599         396
nearest copies, sizing session         +0.100 ns   468         396
fanout limit kept (final)              +0.005 ns   476         396
=====================================  ==========  ==========  ==========

Setup is the flow's own extraction at the slow corner, before the
released timing ECO; in the last two rows that ECO found nothing to
repair. The final layout routed with no router or antenna violation, and
its final netlist was proved equal to the patched RTL.

3 Sign-off
==========

The first whole sign-off of ``signoff/dcss_eco1.toml`` (commit 8036bd3)
failed on fanout alone, as section 2 gives: 30 checks passed, setup
+0.220 ns, hold +0.058 ns. The second, of commit 30d96ff, gave SIGNOFF
PASS with 31 checks passed (``rebuilt``, ``faults`` and ``record`` not
applicable; ``record`` wrote the figures of ``dcss_eco1`` into
runs/signoff.csv). Lines of its report::

    PASS  frozen       7 of 7 items passed, 246 s
            note: placement: frozen.except allows 396 changes
    PASS  electrical   19 of 19 items passed, 276 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dcss_eco1: 31 passed; not applicable: rebuilt, faults, record

The table gives the ECO's figures (run 13) against release 1.0's top
(run 10).

=====================================  ==================  ==================
Figure                                 release 1.0         ECO 1
=====================================  ==================  ==================
setup slack, func, slow                +0.499 ns           +0.130 ns
setup slack, shift, slow               +23.21 ns           +23.20 ns
hold slack, func, fast                 +0.091 ns           +0.091 ns
hold slack, shift, fast                +0.058 ns           +0.058 ns
placed cells                           13,312              13,392
synthesized cells                      8,043               8,093
power (workload)                       105.0 mW            105.0 mW
static IR drop                         0.157%              0.157%
mutants, all / control                 100% / 100%         100% / 100%
coverage, lines / branches             97.6% / 96.0%       97.7% / 96.0%
DRC markers, LVS                       0, clean            0, clean
=====================================  ==================  ==================

The setup slack fell from +0.499 ns to +0.130 ns: the copied logic behind
the frame-length compare is deeper than the cone that it replaced. The
mutants and coverage are those of the patched testbench on the patched
RTL; the one survivor of its draw before case 13 existed, the hold count's
mark stuck off, is caught by case 13 (verification plan, section 6).

4 Own checks
============

The project's own checks of the ECO's layout (``make eco1-own-checks``)
passed: the scan chains traced in the final database and shifted in its
netlist, four-state start-up on the patched RTL and netlist, equivalence
of the final netlist with the patched RTL, and flat timing of the ECO's
top with the released slots on sign-off's extraction. Flat timing gives
the same clock figures as run 10, because the clock trees are those of
release 1.0.

=====================================  ==================  ==================
Figure                                 Slow corner         Fast corner
=====================================  ==================  ==================
setup / hold WNS, func                 +0.130 / +0.202 ns  +2.388 / +0.058 ns
setup / hold WNS, shift                +23.20 / +0.202 ns  +27.15 / +0.067 ns
core clock insertion, skew             2.49, 0.36 ns       1.15, 0.24 ns
lane clocks insertion, worst skew      1.18, 0.12 ns       0.50, 0.06 ns
Gray pointer delay, spread, worst      0.40, 0.09 ns       0.16, 0.03 ns
=====================================  ==================  ==================

5 Clean checkout
================

The sign-off runs used the working build, whose release 1.0 layouts are
those of run 10. A clean clone of commit dfbcbd8 then ran ``.ci/run`` with
an empty home folder, which passed in 19.7 minutes and built release 1.0
at 4 threads, and ``make eco1`` at the ECO's 8 threads on that build. Its
final DEF and netlist of release 1.0's top and of the ECO's top, the
patched netlist and the edits are byte for byte those that were signed
off (the ECO's DEF has SHA-256 e9be3af39248b965...); the slot's and the ECO's
GDS files differ as files but hold the same layout (KLayout's layout
comparison finds no difference). A whole ``make signoff`` from a
clean checkout, which rebuilds and signs off all three levels in about
two and a half hours, was not run for this record.

The committed except list is checked against the edits on every CI run
(``make eco1-except-check``); with one name taken out of the list the
check stopped with "signoff/dcss_eco1_except.toml differs from the edits".
The edit script stopped on a register list that missed a changed register
("input D of ... changes, and the register list does not name it"), and
the layout stages on the spoiled inputs of ``make eco1-check-fail``.

6 Not checked
=============

The DRC ran without the kit's extra rules, which sign-off leaves out of a
top of over 10,000 cells, and without density. The antenna check is
sign-off's; the kit's stricter antenna deck was not run on the ECO's GDS.
