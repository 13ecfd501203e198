.. ==========================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ==========================================================================

==============================
Rocroi-DCSS design review
==============================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the plan alone. Each finding
below was shown with a concrete failing case. The tables give the case, its
severity, the fix or the reason for none, and the test or run that covers
it. Test names are testbench runs (``+test=NAME`` of ``tb/dcss_tb.sv``),
scripts of the repository or sign-off runs. The status of each covering
test is in the README's results table and in runs/.

2 First review
==============

The findings of the first review are listed below.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
R1     A word written at a lane edge shows in the    serious   Buffers are read on a fixed schedule. The       ``+test=r2``, ``+test=phases``,
       synchronized pointer only 15 to 28.5 ns                 synchronized pointer only places the read       ``+test=wander`` (no slip, latency at most 8
       later, so a read at a set point of 4 words              offset and checks the fill. The buffer read     cycles at several lane phases, 6 words of skew
       found the buffer empty and slipped; a set               and the crossbar select share one register.     and 2 of wander); ``make flat-timing`` for the
       point that covers the synchronizer needs 9              The set point is derived in the plan,           Gray pointers at both corners; sign-off slack
       to 10 cycles                                            section 5                                       for the entry crossings (6.0 ns bound)
R2     A DAC register at 4.3 ns insertion plus       serious   None to the design. Port budgets count from     ``signoff run --early`` of ``dcss`` in CI and
       0.45 ns clock-to-output misses the 3.9 ns               the mean clock arrival at the port registers,   the whole sign-off run of ``dcss`` (run 07)
       left by a 3.4 ns output delay                           and the chip balances the DAC's clock to the
                                                               block's insertion delay (integration notes, 2)
R3     The SRAMs could not be placed as described:   serious   ``u_dec_state`` and ``u_coef`` on the far       ``make check-slot`` in CI (macro
       the far edge cannot hold two 2P macros and              edge in MX, ``u_int_state`` on the spine edge   orientation and pin edge), global routing of
       a 1P macro                                              in R0, pin edges facing the logic               ``slot`` without overflow
R4     A fabric reset after an odd number of         serious   Four-phase handshake, each reset forcing its    ``+test=hreset``, ``+test=core_reset``
       transfers left the toggles unequal and the              own level low; the synchronized core reset
       core ran a phantom access                               state makes the subordinate answer ERROR; the
                                                               core accepts a request only after it has seen
                                                               the level low since its reset
R5     A release synchronizer on ``hresetn``         serious   ``hresetn`` drives the subordinate directly     ``+test=hreset`` (access in the first
       dropped the first transfer after reset                  and is timed as a synchronous input             ``hclk`` cycle after ``hresetn`` rises)
R6     A lane reset was seen by the core only        serious   The lane reset also clears the lane's           ``+test=lane_reset`` (several pointer values,
       through its pointer, which passed stale                 core-side read state through a reset            one reset one lane cycle long)
       words or lost words without a flag                      synchronizer; the lane reads zero and
                                                               rejoins at the same latency
R7     Pruning in the CIC interpolator summed its    serious   The interpolator runs at full width and         ``model/cic_drift.py`` (R = 16, N = 6,
       truncation error without bound; its gain                rounds only at its output; its gain is          full-scale and DC), bit-exact runs
       was also taken as R^N                                   R^(N-1)                                         ``+test=r2``, ``+test=r5``, ``+test=r16``
R8     Integrators reach 40 bits at N = 6            minor     Widths corrected in the plan                    Trial synthesis and placed timing of ``slot``
                                                                                                               (runs/)
R9     A write of R while a slot runs changes its    minor     Writes of R are refused with ERROR while the    ``+test=running_slot``
       gain and tap count                                      slot is enabled
R10    The up mixer must take a 16-bit input         minor     16-bit by 14-bit up mixer                       ``+test=r2``, ``+test=r5``, ``+test=r16``
R11    One coefficient word a cycle gives each       minor     None, because the memory organisation is        ``model/response.py`` (R = 2 and R = 16)
       filter only 2R taps, 13.5 dB of rejection               required; the plan states the tap counts and
       at R = 2                                                the response
=====  ============================================  ========  ==============================================  ================================================

3 Second review
===============

The second review worked cases through the plan alone. Each case held for
the plan and was fixed in the specification before the RTL was written.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
C1     Pruning sized for R = 16 with an output       serious   The decimator's input is shifted left by        ``model/cic_precision.py`` (pruned output
       shift that follows R left 4 significant                 G(R) = 4N - b(R), so every R fills the          within one LSB of the exact CIC at every R);
       bits at R = 2                                           registers, and the output is the fixed top      bit-exact runs at R = 2, 5, 16
                                                               16 bits (plan 4.4)
C2     The read offset was placed from one pointer   serious   Each lane tracks its fill over a window that    ``+test=wander`` (alignment started at the
       sample at an unknown point of the wander,               covers the wander and reads from its latest     lane's earliest phase)
       so the residence spanned 8 words                        arrival (plan 5.3)
C3     A lane that comes up later than the others    serious   Only enabled lanes align; a lane that cannot    ``+test=late_lane``
       cannot join the running frame timing, or                join within 7 words is marked ``UNFIT``; a
       one missing lane blocks all users                       realign command aligns all enabled lanes
C4     Changing R on a frozen, disabled slot left    serious   Disabling a slot clears all its state;          ``+test=rate_change``
       the CIC interpolator ramping                            unwritten delay-line words count as zero
C5     One invalid lane word shifted that lane by    serious   A word is written on every lane clock, zero     Invalid words in every case's lane streams;
       one sample without a flag                               when not valid; markers are checked against     ``SLIP`` checked clear in every run
                                                               the common frame position
C6     A fabric reset during a write cleared the     serious   Held address, data and response registers       ``+test=hreset``
       held bus after the request had crossed                  have no reset; only the levels are reset
=====  ============================================  ========  ==============================================  ================================================

4 After release 1.0
===================

A lane enabled long before its clock started was seen to come up
``UNFIT`` after release 1.0 (verification plan, section 4). The corrected
tracking rule of the plan, section 5.3, was reviewed from the requirements,
the plan and the interface document alone before the ECO was built. The
fault and the review's findings are listed below.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
E1     A lane enabled more than one timer period     serious   ECO 1, release 1.1: a lane arms its window      ``+test=early_enable`` of the patched testbench,
       before its clock starts is armed while it               only once it tracks, and lanes that track at    which fails on release 1.0 (run 12) and passes
       waits for its pointer, tracks for a few                 the same time end together (plan 5.3)           on release 1.1; the ECO's sign-off (run 13)
       cycles only and comes up ``UNFIT``
E2     Arming only once the lane tracks splits       serious   An armed lane waits at a tick while another     ``+test=early_enable`` (all four lanes started
       lanes whose pointers start on both sides of             lane is in its first period of tracking, so     together at phases on both sides of a tick)
       a tick: the earlier ones come up alone, and             that such lanes end together (plan 5.3)
       a later one that lags them is ``UNFIT``
E3     A lane that keeps entering tracking (its PHY  serious   The wait at a tick is taken once only, so an    ``+test=early_enable`` case 13 (a lane reset
       losing lock once a timer period) holds the              armed lane ends its window at the latest at     once a period; fails on a copy of the RTL
       other lanes' windows open without end                   the second tick after it was armed              without the bound)
E4     A lane whose clock starts after the others    serious   None in ECO 1, which keeps to the tracking      ``+test=late_lane`` (``UNFIT`` and realign);
       have ended their windows joins them, and is             fault. As for a lane enabled late (C3), such a  ``+test=lane_reset`` rejoins every lane at its
       ``UNFIT`` when its words arrive later than              lane is ``UNFIT`` and a realign command aligns  latency at the phases run there, without a proof
       theirs. So may a rejoining latest lane whose            all lanes once every clock runs.                for every phase. Open in the README.
       placement lands one word later.
E5     ``WINDOW`` below the wander period, or        minor     The interface document requires a period of at  Every run sets ``WINDOW`` = 4 for 800 cycles of
       written during tracking, shortens the window            least the wander period, written only while no  wander
       and misses the wander's extreme                         lane is ``BUSY``
E6     The rule did not say when the timer ticks,    minor     Stated in the plan, 5.3: timer origin and       ``+test=early_enable`` (start phases against the
       when a pointer counts as moving, whether a              tick, the move, the first period, the state     tick derived from the core reset)
       tick in that cycle arms, which state a tick             before the tick, and ``BUSY`` while waiting
       judges, or whether a waiting lane is
       ``BUSY``
=====  ============================================  ========  ==============================================  ================================================

5 Before release 2.0
====================

Release 1.1 was read as a block is read before its production tape-out,
and release 2.0's plan was then read for faults of its own. The findings
are listed below with the run or test that covers each.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
F1     Neither level holds a spare gate, so any      serious   Spare clusters at both levels, placed after     ``make spares-check`` on both final layouts
       later fix, however small, needs every mask              global placement and held through repair,       (counts, 150 and 300 um distances, tie fanout),
       again                                                   tree and routing (plan 8.4)                     seen to fail without one cluster
                                                                                                               (``spares-check-fail``); run 17
F2     The top's Metal5 and TopMetal1 over the       serious   Each level extracted with the other's wires     ``make incontext``: release 1.1 in run 16,
       slots couple to the slots' wiring, which                and timed flat in both modes and corners; the   release 2.0 in ``make signoff``;
       neither level's extraction sees                         top keeps Metal5 off the slots' spine-side      ``incontext-fail``
                                                               SRAMs, which no extraction models (plan 8.3)
F3     The top was signed off against slot timing    moderate  The top's sign-off, its views and flat timing   ``signoff/dcss_r2.toml`` names
       views from the slot's layout flow, 0.03 to              read the slot views written on the slot's       ``build/slot_r2/delivered``, which
       0.07 ns faster at the outputs than the views            sign-off extraction, the ones handed off        ``make slot_r2-delivered`` writes only from a
       handed off                                                                                              passed slot run on the current layout
F4     ECO 1's copied logic behind the frame-length  moderate  The aligner registers the frame length beside   ``+test=hreset +then=frame_length``, which fails
       compare gave away 0.37 ns of the top's                  itself, and a new length takes effect at the    on release 1.1 (``SLIP 1111``) and on the
       setup; the 2.5 mm wire from the register                end of the running frame (plan 5.4, interface   spoiled copy of ``r2-frame-length-fail``; the
       file ended in logic                                     7.2)                                            top's setup goal of +0.40 ns
F5     A stage whose input was missing was stamped   moderate  The stage macro stops on a missing input        ``make stage-missing-fail``
       as current, and the stamp skipped the inputs            before the stamp is read, in every stage of
       after the missing one, so a check that could            the released builds and release 2.0
       not run passed
F6     A spare flip-flop with a tied clock is        serious   Spare flops are joined to the clock net of      the sign-off's ``constrained`` and ``clocks``
       unclocked, which the ``constrained`` check              the nearest ungated register before the tree    checks; ``spares-check`` (every spare flop on a
       and the placed-design check fail                        is built and become its leaves                  clock net)
F7     The spares and their tie cells push the       minor     The floorplan check judges the logic without    ``check-slot_r2`` (56.7% and 0.85%); the released
       placed slot past the floorplan check's 57%              the spares and reports them as a figure of      check fails on the unfiltered slot (57.5%, run 17)
                                                               their own
F8     The released builds had no recorded hashes,   minor     Run 15 records the SHA-256 of each final DEF    run 15; the rebuild at the end of run 19
       so a rebuild could not be shown the same                and netlist of release 1.1 from a clean clone
F9     The spine cannot hold its 860 signals, so     minor     The rule keeps the top's routes: Metal5 is      run 17 (routing with no violation); in-context
       about 620 must cross the slots on Metal5; a             kept off only the SRAMs, and the in-context     timing of release 2.0
       rule that kept the slots free would not                 timing checks the rest
       route
F10    The 150 um rule at the top, whose cells are   minor     Accepted: 787 spares, 5% of the top's cells,    run 17
       spread thinly, takes about 80 clusters, not             and 43 spare flops, some on leaves of their
       the 2% planned                                          own
F11    Release 2.0's chains end lane 0's first       minor     Open: within the limits of 6.0 and 1.5 ns; the  in-context timing, run 18; README
       chain on the Gray pointer's bit 0 register,             released stitching chooses chain ends by
       whose net then also runs to                             place, and only a synchronizer's first stage
       ``scan_out[16]``: lane 0's Gray delay                   is barred
       0.807 ns and spread 0.446 ns at the slow
       corner
F12    The top's placement blockages, cut round the  serious   The final stage removes the slabs narrower      the sign-off's ``drc`` check of the top (NW.b
       fixed clock cells, leave slabs of one or two            than 2 um, after every repair and the ECO, and  failed at two places in the first clean run);
       sites between two of them that no filler may            fills them                                      run 18
       enter, so their N-wells stand 0.62 um apart
       (NW.b), which only the full DRC of the GDS
       finds
F13    Slabs removed after the tree let the timing   moderate  As F12: the slabs go only after the last        ``spares-check`` on the top's final layout
       and limit repairs place buffers in the                  placement of the flow, so no logic cell stands  (856 um to a spare gate, 1,039 um to a spare
       spine, far from any spare cell                          where the spares do not reach                   flop, in the second clean run); run 18
=====  ============================================  ========  ==============================================  ================================================

6 Before release 2.1
====================

Release 2.1 closes two open items of release 2.0 by a change in metal
alone, the first that uses the spare cells. Its plan was read for faults
before the first layout. The findings are listed below with the run or
test that covers each.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
E4     A lane whose clock starts after the others    serious   Closed by release 2.1: with                     ``+test=auto_realign`` (fails on release 2.0's
       have ended their windows, or a rejoining                ``LANE_CTRL.AUTO_REALIGN`` set, a lane that     RTL); sign-off's ``gatesim`` on the final
       latest lane, is ``UNFIT`` until software                finds its marker 1 to H_max words late          netlist; run 20
       realigns                                                realigns every enabled lane once (plan 5.4)
F11    Lane 0's Gray pointer bit 0 also drives the   minor     Closed by release 2.1: a spare buffer beside    in-context timing of release 2.1, run 20
       scan-out wire, which spreads lane 0's Gray              the register drives the scan-out branch, so
       delays                                                  the Gray net carries the synchronizer and the
                                                               buffer alone; the chain's order stays
G1     A lane far behind (10 words after a PHY       serious   Only a marker found at frame position 1 to      ``+test=auto_realign`` (markers 8 or more words
       slip) would start a realign in which group              H_max starts a realign; a lane without          behind, and a lane without markers, leave the
       alignment times out twice and brings that               markers, or one further behind, stays           running lanes up)
       lane up alone, taking the healthy lanes down            ``UNFIT`` as in release 2.0
G2     A trigger wired straight from the aligner     moderate  The aligner's late marker runs to a spare flop  the edit list (``late_marker_q`` at the register
       into the realign logic would end a 2.5 mm               at the register file (``late_marker_q``),       file); the top's setup goal of +0.40 ns, run 20
       wire in new logic, as ECO 1's frame-length              whose output alone reaches new logic
       path did (F4)
G3     A spare flop takes the clock of its nearest   serious   The generator takes only flops whose clock      ``r21-edits-fail`` (a flop on ``hclk`` forced
       register, which near the register file or               reaches ``core_clk`` through buffers and        into use is refused); the edit list names each
       the lane buffers is ``hclk`` or a lane clock            inverters alone, and refuses any other          flop's clock net
G4     Release 2.0's final database no longer        moderate  The ECO stage makes the four obstructions       ``r21-metal5`` on the final DEF, seen to fail on
       holds the Metal5 obstructions over the                  again before it routes and takes them out       a Metal5 wire across a keep-out
       slots' SRAMs, so an ECO route would cross               before it writes                                (``r21-metal5-fail``)
       them
G5     The spare check fails on every spare in use   moderate  ``r21-spares-check`` takes the spares in use    ``r21-spares-check`` (gaps listed in the
       (a gap in the lattice, a tie cell without a             out and passes a gap or an idle tie cell only   integration notes, section 10); seen to fail on
       load)                                                   where a spare of the edit list explains it      a spare gate removed that the list does not name
                                                                                                               (``r21-spares-check-fail``)
G6     The start of the ECO is known by its DEF      minor     ``r21-start-check`` holds the DEF to run 18's   ``r21-start-check``; the edit list's header; the
       hash alone, while the generator also reads              SHA-256, the edit list records the hash of      edit-list check (``r21-edits``); ``r20-rebuilt``
       release 2.0's netlist                                   every input, and ``r20-rebuilt`` holds both
                                                               netlists and DEFs to run 18
G7     The edit-list check needs release 2.0's       minor     Accepted: ``make r21`` and ``make signoff``     ``r21-edits``, ``r21-edits-fail``; run 20
       routed top, which CI does not build                     run it; CI runs the function checks of release
                                                               2.1 and release 2.0's placement checks
G8     With one lane 8 or more words behind the      moderate  Open: group alignment's search and hold cover   ``+test=far_lane`` shows it; README
       others, group alignment's second time-out               H_max words; no fix fits in metal alone
       brings that lane up alone and marks the
       others ``UNFIT``, after a ``REALIGN`` write
       too
G9     A spare output that release 2.0 left open     moderate  The generator finds the nets over each spare    the edit list (6 nets rerouted off spare
       carries other nets' wires, and the router               output in use, reroutes them with the changed   outputs); the frozen check's nets_rerouted
       moved 115 neighbours to reach them                      nets, and holds every other net                 (66 of at most 116), run 20
G10    The trigger crosses the slots with no spare   moderate  The crossing has a rule 1.5 times as wide and   the sign-off's ``electrical`` check, run 20
       buffer in reach, so the first layout broke              three times as spaced as a plain wire
       the driver's capacitance and slew limits
=====  ============================================  ========  ==============================================  ================================================

7 Before release 3.0
====================

Release 3.0, the 150 MHz grade, runs release 2.1's RTL unchanged at a core
and lane period of 6.667 ns. Its plan was read for faults, and the findings
are listed below with the run or test that covers each.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
H1     The testbench times some cases on the 8:3     moderate  None to the testbench, which is locked, or to   the twelve runs on the grade's RTL, at 7.5 ns in
       ratio of the core clock to ``hclk``, at                 the RTL, which is release 2.1's. The            release 2.1's sign-off and at 6.667 ns in the
       which a frame is 384 ``hclk`` cycles. At                verification plan, section 4.6, lists the       grade's; verification plan, sections 4.5 and 4.6
       6.667 ns the timed joins of                             cases that only the runs at 7.5 ns reach
       ``+test=auto_realign``, the enables of the
       late-clock rounds and the lanes of
       ``+test=phases`` fall at other phases
H2     At 6.667 ns the wander is 1.98 words either   moderate  The crossings are held by timing. Each Gray     ``make g150-incontext``; the budget leaves 0.67
       way, and the lanes of ``+test=phases`` lie              pointer bus is timed in context against 6.0 ns  ns at 6.667 ns with B_p up to 6.0 ns
       124 to 843 ps from a core edge where 10 ps              of delay and 1.5 ns of spread at both corners,
       is meant, so neither ``+test=wander`` nor               and the lane-to-slot latency keeps 7 T + B_p <
       ``+test=phases`` is the worst case of the               8 T (plan 5.3)
       lane crossings
H3     A register stage added inside the slot        serious   The latency check compares the latency lines,   ``make g150-latency``;
       passes the testbench, which takes the slot's            the cycle of each section's line 0 and the      ``make g150-latency-fail``, in which a slot with
       input cycle from its output                             first DAC output cycle of release 2.1's RTL     one register added fails all 12 runs one cycle
                                                               and the grade's, run by run at 6.667 ns         later while the testbench passes them
                                                               (verification plan, section 4.5)
H4     Two pending lists, ``tb/pending`` and         moderate  The project keeps ``signoff/pending`` alone     ``signoff lock``, which passes with the locked
       ``signoff/pending``, stop every sign-off run                                                            list's single row ``*``
H5     The slot has about 3,000 um2 of room at its   minor     Accepted: the grade keeps release 2.0's         the floorplan check at each placement trial; the
       outline, since release 2.0's placed slot                floorplan, and each placement trial is held to  grade's placed slot at 56.9% without spares, run
       lies 0.3 points under the floorplan check's             the bound                                       22
       57% bound
=====  ============================================  ========  ==============================================  ================================================

8 Before release 4.0
====================

Release 4.0, the single-port derivative, puts both filter state memories
of each slot on single-port macros and shrinks both outlines. Its plan was
read for faults, and the findings are listed below with the run or test
that covers each.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
I1     At CIC order 3 each sample reaches the        serious   The wait stays in the memory. Two words a       ``make sp-schedule`` (every R from 2 to 16,
       decimating filter 12 cycles before the                  frame come from replay registers loaded in the  orders 3 to 5); the slot bench at every R
       frame that first reads it. Two registers                previous frame, which frees two cycles a frame  (``slot_rate_tb``, R = 2, 3 and 13 with long
       that load once a sample hold c[6] and c[7]              for the writes, and each sample waits in a      runs); the locked bench at 6.667 and 7.5 ns;
       when frame 1 needs c[1] and c[0], and two               held register until a free cycle (plan 13.2     the single-port assertion, seen to fire in
       registers cover the wait only from R = 14               and 13.3)                                       ``make sp-assert-fail``
I2     A register that ends a path that ended at     moderate  The newest-word register of the                 the path report of run 25 (+1.55 ns into the
       an SRAM data pin loses the macro's negative             interpolating filter takes the rounded d where  newest-word register, +4.07 ns and more into
       setup: the rounding of d had +1.07 ns into              the write data pin took it; it is placed by     every SRAM data pin) and sign-off's slack
       ``u_int_state``'s write data (setup -0.80               the placer's timing, and the path report shows
       ns), about -0.06 ns into a scan flop                    it with margin, so the rounding stays where it
                                                               is (plan 13.5)
I3     The power goals count the top's own share     serious   Measured, not assumed: the first derivative     sign-off's power figure of each level (run 26);
       and each slot at its own sign-off figure,               slot read 26.2 mW against 23.4 mW. Slot 0 runs  the power table beside release 3.0's
       and the power tool weighs each macro's                  30% of the workload and its flops' clock pins
       state-dependent power by its enables' duty              took 14.1 of release 3.0's 25.6 mW, so the
       cycles as if they were independent. The                 derivative clocks its occasional registers
       single-port change saves 0.35 mW in the                 through clock gates (plan 13.6)
       tool's figures, not the 3.6 mW expected
I4     At the starting utilization of 52% the        moderate  The outline is the smallest at about 1.3:1      the floorplan check at placement (55.7% without
       placed slot would read about 57.8%, beyond              that places at 56%, and the plan gives both     spares, run 25)
       the floorplan check's 57% bound                         figures (plan 13.4)
I5     With CIC order 6 a sample arrives in the      minor     The derivative supports orders 3 to 5; the      ``make sp-schedule``, which reports order 6 as
       cycle before the frame that first reads it,             specification's order is 3                      not supported
       and no write can precede that read
=====  ============================================  ========  ==============================================  ================================================

9 Before release 5.0
====================

Release 5.0, the low-power revision of the 150 MHz grade, clocks the
slot's registers through clock gates to cut the workload's power by a
sixth at both levels. Its plan was read for faults, and the findings are
listed below with the run or test that covers each.

=====  ============================================  ========  ==============================================  ================================================
Id     Failing case                                  Severity  Fix                                             Covered by
=====  ============================================  ========  ==============================================  ================================================
J1     A registered gate enable would load its       serious   Every enable is combinational on registers or   the lockstep bench against release 2.1's slot
       register a cycle late: a registered                     ports: the settings and request gates compare   (``make lp-lockstep-sim``, every gated register
       compare of ``cfg_down_freq`` would step                 the port with the register, the input gate      compared in every cycle, three seeds); the slot
       the NCO once more by the old step, and a                reads ``cfg_enable``; the datapath's enable is  bench's one-bit changes of every setting and
       one-cycle coefficient request would be                  the run flag ``starting`` or a count that it    request bit; the enables' slack at the slow
       lost                                                    loads (plan 14.3)                               corner (``make lp-gate-enables``, worst
                                                                                                               +1.008 ns)
J2     The derivative's tree was misread: its        serious   The breakdown is taken again from release       the power tables of plan 14.1 and 14.7 (run 28);
       gates saved 3.4 mW of flops, so porting                 3.0's and release 4.0's rebuilt layouts by      sign-off's power figure of each level against its
       them alone predicts 21.6 mW, above the                  class and unit; one more measure stops the      goal of 21.0 and 103.0 mW
       goal of 21.0 mW                                         datapath's registers with the slot (plan 14.2)
J3     The core trunk holds almost no power but      moderate  The trunk is not cut; the top's DAC hold is     the in-context timing (``make lp-incontext``),
       sets the DAC registers' arrival and so the              reported in context against 0.05 ns (plan       DAC hold at the fast corner
       DAC hold in context                                     14.8)
J4     A gate driving more than 8 registers          serious   Each gate drives its registers through buffers  ``make lp-gate-tree`` (fanout at most 8 on every
       breaks the kit's fanout bound on clock                  of at most 8 loads; one gate serves at most 64  net below a gate; fails with a bound of one
       nets, which sign-off checks                             registers (plan 14.5)                           level, ``make lp-gate-tree-fail``); sign-off's
                                                                                                               electrical check
J5     The placed slot is at the floorplan check's   moderate  The gates and their compares are paid for by    the floorplan check at placement (56.9% without
       57% bound, and the gates add area                       the enable multiplexers that gated registers    spares, run 28)
                                                               no longer need; the synthesis shows +1,169
                                                               um2 (plan 14.6)
J6     A datapath register gated shut before it      serious   The datapath's clock stays on for SETTLE = 15   the lockstep bench (fails with SETTLE = 3,
       reaches rest would start the next run from              cycles after a run, a coefficient read or a     ``make lp-lockstep-fail``); the latency check at
       a stale value                                           reset; the bench shows 6 to be enough (plan     both periods
                                                               14.2)
=====  ============================================  ========  ==============================================  ================================================

