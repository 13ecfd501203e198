.. ==========================================================================
.. 08_corner_parasitics_eco.rst: corner parasitics, hold margin and ECO
.. ==========================================================================

====================================================
Run 08: corner parasitics, hold margin and ECO stage
====================================================

1 Cause
=======

Runs 06 and 07 repaired hold with a margin of 0.2 ns at both levels,
because sign-off read fast-corner hold up to 0.15 ns worse than the flow.
Two causes were found. Sign-off extracts once with the kit's rules and
times the slow corner with 1.12 times and the fast corner with 0.88 times
the extracted capacitance (its ``corners`` note says so), while the flow
gave every corner the nominal values, both in its estimates and in its
final extraction, and the platform's estimates took 2 ohm per via where the
technology LEF and sign-off take 20 ohm per cut. Second, the flow's repairs
see only the functional constraints with ``scan_en`` free. In shift mode
the top's lane and scan inputs are timed against the core clock through the
lane clock multiplexers, so their hold was never repaired: run 07's worst
shift hold (+0.017 ns) was ``lane3_q[6]`` into
``u_lane_buffer3.g_entry[11].word_q[6]``, a port budget counted from the
mean-arrival register against a capture register 0.14 ns later.

2 Fix
=====

The flow's wire values now come from ``flow/scripts/layer_rc.tcl``, which
replays the platform's values once for each corner with that corner's
capacitance factor and the LEF's cut resistance. The final stage writes the
extraction as three SPEF files with the capacitance unit scaled as sign-off
scales it, and the final report reads one for each corner. A new ECO stage
(``flow/scripts/eco.tcl``, between routing and the final stage) times the
routed database on the same extraction, once in each mode, and repairs
setup below 0, hold below its margin and any slew or capacitance limit,
then routes the touched nets again. With nothing below its margins it
leaves the database unchanged.

3 Margins
=========

The margins follow from the remaining differences, taken at commit
09b4fdd. Between global routing (estimates) and the extraction, the slot's
worst fast-corner hold fell from +0.101 to +0.003 ns and the top's from
+0.100 to +0.044 ns, so the repairs before routing keep 0.1 ns
(``HOLD_SLACK_MARGIN``), which the slot's worst path just uses up; the ECO
stage closes the rest. Against sign-off on the same database, the flow read
the slot's hold 1 ps better and the top's functional hold 16 ps better
(+0.094 against +0.078 ns, a port path whose budget counts from the mean
arrival), so the ECO stage keeps 0.03 ns (``ECO_HOLD_MARGIN``).

4 ECO effect
============

The table gives the worst slack at the fast corner on the routed database
before and after the ECO stage of commit 09b4fdd, from
``build/LEVEL/5_4_eco_summary_MODE.txt``.

==============  ===============  ===============  =========================
Level, mode     hold before      hold after       nets routed again
==============  ===============  ===============  =========================
slot, func      +0.003 ns        +0.070 ns        145
slot, shift     +0.070 ns        unchanged        none: nothing misses
dcss, func      +0.044 ns        unchanged        none: nothing misses
dcss, shift     +0.012 ns        +0.062 ns        220
==============  ===============  ===============  =========================

Setup did not move in any of the four sessions (slot +0.586 ns, top
+0.424 ns at the slow corner).

5 Before and after
==================

The table compares the layout of commit 1541cd2 (margin 0.2 ns, nominal
wires at every corner; rebuilt here, it repeats runs 06 and 07 exactly)
with that of commit 09b4fdd. Hold buffers are the repairs' own count
(RSZ-0032) over placement, tree, global routing and ECO; cells are standard
cells without fill; area is the final design area, macros included. Power
is sign-off's on the workload (runs 06, 07 and 10).

==================  ==============  ==============  ==============  ==============
Figure              slot before     slot after      dcss before     dcss after
==================  ==============  ==============  ==============  ==============
hold buffers        1,298           361             2,043           157
standard cells      27,109          26,777          15,121          13,312
design area (um2)   600,233         598,749         4,464,346       4,445,175
power (mW)          22.3            22.4  103.9           105.0
==================  ==============  ==============  ==============  ==============

6 Not checked
=============

The estimate-to-extraction drop was read from the worst endpoint of each
level, not endpoint by endpoint.
