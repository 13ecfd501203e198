.. ==========================================================================
.. 16_incontext_r11.rst: release 1.1 timed with both levels' wires
.. ==========================================================================

===============================================
Run 16: in-context timing of release 1.1
===============================================

1 Run
=====

Each slot is extracted without the top's wires above it and the top
without the slots' wires below it, and sign-off judges each level on its
own extraction. ``make incontext`` (mk/incontext.mk) measures what that
leaves out. It reads the layouts of the whole sign-off runs of release 1.1
(the slot's and ECO 1's top), copies the top's wires over each slot
instance into a copy of the slot's database, transformed by the instance's
place and orientation and clipped to its outline, and the four slots'
signal and supply wires under the top into a copy of the top's database.
The added shapes belong to one floating net of type GROUND, so the
extractor counts them as grounded neighbours and writes no net for them.
Every extraction uses sign-off's own commands, rules file and cut
resistances; the slow and fast corners scale the nominal result by 1.12 and
0.88 as sign-off does. The extractions without the other level equal
sign-off's own SPEF line for line but the date, and the check
``incontext_caps.py`` holds them to it on every run. The whole design is
then timed flat, with a SPEF of its own for each slot instance, in both
modes at both corners, once alone and once with the other level.

The run took 4.5 minutes (4 sessions at a time): 71 s for the context
databases, 138 s for the seven extractions, 16 s for the capacitance check
and 44 s for timing. ``make incontext-fail`` stops on a missing database
and a missing SPEF, as it must.

2 Capacitance added
===================

The other level adds the capacitance below to each level's nets (nominal
extraction).

===========  ==========  ==========  ==========  ========
Level        Alone (pF)  With (pF)   Added (pF)  Added
===========  ==========  ==========  ==========  ========
u_slot0      148.27      151.00      2.74        1.85%
u_slot1      148.27      151.99      3.72        2.51%
u_slot2      148.27      150.39      2.12        1.43%
u_slot3      148.27      151.96      3.69        2.49%
top          425.44      449.34      23.90       5.62%
===========  ==========  ==========  ==========  ========

The 20 nets that grew most are the top's spine repeater nets, by 0.068 to
0.139 pF each (``net7804``, 0.340 to 0.479 pF, is the largest). No slot net
grew by more than 0.012 pF.

3 Timing
========

The table gives the worst slack of the whole design alone and with the
other level.

=============================  ============  ============  ============  ============
Check                          func, slow    func, fast    shift, slow   shift, fast
=============================  ============  ============  ============  ============
setup, alone                   +0.130        +2.388        +23.196       +27.150
setup, with                    +0.130        +2.367        +23.084       +27.102
hold, alone                    +0.202        +0.058        +0.202        +0.067
hold, with                     +0.202        +0.053        +0.202        +0.051
=============================  ============  ============  ============  ============

The worst setup path (``u_lane_aligner`` at the west end) runs beside the
slots and does not move. Inside the slots setup lost at most 0.007 ns in
func mode and hold did not change. The paths that moved most are the
top's: the register bridge's response registers, read from the slots'
``coef_ack`` and ``coef_word`` over the spine, lost up to 0.259 ns in func
mode (+0.991 to +0.732 ns), and the tightest hold, ``dac_q[1]`` in shift
mode at the fast corner, lost 0.016 ns (+0.067 to +0.051 ns). The core
clock's insertion rose from 2.486 to 2.542 ns and its skew from 0.364 to
0.407 ns at the slow corner, almost all in the top's own trees; the slots'
arrivals moved by 4 to 19 ps. Lane clocks, ``hclk`` and the Gray-pointer
buses did not move (delay at most 0.401 ns, spread at most 0.085 ns).

4 Where the top's wires lie
===========================

The top holds 1,637 mm of Metal5 and 145 mm of TopMetal1 signal wire, and
1,229 mm of the Metal5 lies over the slots. The table gives, for each slot,
the share of that Metal5 within a distance of the slot's spine-side edge,
and the slot's Metal4 under it.

========  ============  ======  ======  ======  ======  ===============
Slot      Metal5 over   200 um  300 um  400 um  500 um  Metal4 under
========  ============  ======  ======  ======  ======  ===============
u_slot0   266 mm        49%     76%     94%     100%    4,463 um2
u_slot1   379 mm        42%     63%     85%     98%     5,947 um2
u_slot2   216 mm        55%     84%     98%     100%    3,290 um2
u_slot3   368 mm        40%     62%     84%     97%     5,926 um2
========  ============  ======  ======  ======  ======  ===============

The slot's Metal4 is sparse within 200 um of the spine edge (10,755 um2 of
its 54,322 um2), where ``u_int_state`` fills 703 um of the 1,189 um width,
and densest 200 to 400 um from it (25,725 um2). Between 38 and 61 mm of
the top's Metal5 a slot runs over ``u_int_state``, whose bit lines and
sense amplifiers lie under it and which neither extraction models.

5 Limits of the measurement
===========================

Cross-level coupling is grounded, with no Miller factor, as static timing
treats all coupling. Cell and SRAM internals are not modelled, as in
sign-off's extraction, so the coupling over ``u_int_state`` is not
measured. The top's wires are clipped to each slot's outline, so slot nets
do not see top wires just outside the slot's edge. Shapes of the other
level that touch a wire or pin of the receiving level were left out: in
each slot 216 pin-access boxes and 899 of the top's supply vias on the
slot's supply pins, in the top 510 slot boxes at pin landings.
