.. ==========================================================================
.. 17_release_2_0_layout.rst: first layout of release 2.0 at both levels
.. ==========================================================================

=============================================
Run 17: layout of release 2.0
=============================================

1 Run
=====

Release 2.0 is a new base of both levels from release 1.1's RTL with its
own aligner patch (plan 5.4), at the same outlines, floorplans, clock plan
and flow settings as release 1.0, with three additions: spare clusters
placed after global placement (plan 8.4), Metal5 kept off the slots'
spine-side SRAMs (plan 8.3) and an ECO hold margin of 0.07 ns in place of
0.03 ns, for the goal of +0.05 ns of hold at sign-off. The goals of the
new sign-off configurations were set before this run: setup slack at the
slow corner of at least +0.45 ns at the slot and +0.40 ns at the top, and
hold slack at the fast corner of at least +0.05 ns at both, in both modes.

``make r2 THREADS=8`` built both levels in the working folder, 1.8
minutes for the slot and 5 minutes for the top. The same commit built in a
clean clone at 4 threads (CI) gave the same DEFs byte for byte. The first
top stopped in the spare hook, whose extra clusters could pick a cell that
global placement had left over a partition, far from any row; the hook
now tries the candidates in turn. The slot's result did not change.

2 Stages
========

The table gives the flow's own worst slack at each stage, setup at the
slow corner and hold at the fast corner, and the placed cells.

==========  ===========  ==================  ==================  ==============
Level       Stage        Setup (ns)          Hold (ns)           Cells
==========  ===========  ==================  ==================  ==============
slot        placement    +0.482              +0.054              25,764
slot        clock tree   +0.617              +0.100              26,381
slot        global rte   +0.427              +0.101              27,036
slot        final        +0.739              +0.100              27,144
top         placement    -2.431              +0.131              13,100
top         clock tree   +0.557              +0.101              13,813
top         global rte   +0.626              +0.092              14,331
top         final        +0.797              +0.108              14,671
==========  ===========  ==================  ==================  ==============

The top's setup at placement is priced before the trunk and the port
budgets exist, as in release 1.0 (-6.925 ns there). The frame-length path
that set release 1.1's margin is gone: the worst path of the routed top
is now a lane's read pointer from its own synchronizer, and the worst of
the whole design lies in the slot, from an SRAM into the decimating
filter. The ECO stage repaired the slot's hold in func mode (312 nets) and
the top's in shift mode (532 nets) up to its margin of 0.07 ns. Both
levels routed with no violation. The top's global route used 5% less
Metal5 capacity, for the four obstructions over the SRAMs, and reported
more congested edges on Metal2 and Metal3 than release 1.0 (2,380 and
3,550 against 1,165 and 1,106), from the 1,066 spare and tie cells spread
over its regions; detailed routing ended clean.

3 Spares
========

``make r2-spares-checks`` on the final layouts gave the figures below.

======================================  ==============  ==============
Figure                                  Slot            Top
======================================  ==============  ==============
clusters (lattice and extra)            58 (35 + 23)    93 (81 + 12)
spares (gates and flops)                501 (464, 37)   787 (744, 43)
tie cells, largest fanout               174, 7          279, 7
largest distance to each gate type      120.9 to        121.4 to
                                        127.3 um        129.2 um
largest distance to a spare flop        223.4 um        241.1 um
floorplan check, logic and spares       56.7% + 0.85%   67.7% + 0.20%
======================================  ==============  ==============

The released floorplan check on the placed slot with its spares reads
57.5% and fails, as the review expected (F7); without the spares and ties
it reads 56.7%. ``make spares-check-fail`` takes out the cluster whose loss
leaves the largest hole and fails (257 um in the slot, 233 um at the top).
At the top 18 of the 43 spare flops are too far from any register to share
a leaf and have a clock buffer of their own, and the farthest lies 851 um
from a register of its clock. The picture shows the slot's spares.

.. image:: slot_r2_spares.png
   :width: 600

4 Trial sign-off
================

The slot's whole sign-off (``signoff/slot_r2.toml``, 33 minutes) passed
every check but ``record``, which found no row for the new configuration
in runs/signoff.csv; the clean run of ``make signoff`` records one. Its
equivalence, structure, clocks and constrained checks passed with the
spares in, and no configuration entry was needed for them. The top's
run, on slot views written on that run's extraction, passed every check
that it was given (all but the function group, DRC, LVS, levels and
record, which need a passed slot run or ran in CI), but goals, whose
figure ``bench_output_rate`` needs the bench. The table gives both.

=================================  ==============  ==============
Figure                             Slot            Top
=================================  ==============  ==============
setup, slow, func / shift          +0.761 /        +0.838 /
                                   +26.517 ns      +23.294 ns
hold, fast, func / shift           +0.103 /        +0.108 /
                                   +0.103 ns       +0.095 ns
placed cells                       27,144          14,671
power (workload)                   22.7 mW         107.1 mW
static IR drop                     0.023%          0.083%
=================================  ==============  ==============

The in-context timing on those runs (``make r2-incontext``) met every
limit. The views' checks on these runs found that the top's abstract
opened every obstruction of the final database, the Metal5 ones over the
SRAMs too, whose GDS held the slots' shapes; the final stage of the top now
removes those four obstructions before the database is written, and the
DEFs did not change. They also found the timer warning once for each open
spare output in the parasitics check, which release 2.0's views allow.

The first clean ``make signoff`` then found two N-well spacing markers in
the top, and its second attempt a buffer far from any spare; both were
fixed in the top's final stage (run 18; design review, F12 and F13). The
slot and the figures above did not change.
