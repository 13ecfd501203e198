.. ==========================================================================
.. 10_clean_signoff.rst: make signoff from a clean checkout
.. ==========================================================================

=================================================
Run 10: ``make signoff`` from a clean checkout
=================================================

1 Run
=====

Commit 09b4fdd was cloned into an empty folder and built with
``make signoff THREADS=8 SIGNOFF_ARGS=--record``: synthesis and layout of
both levels, the whole sign-off of ``slot`` and then ``dcss``, the project's
own checks and the hand-off views, in 84 minutes. Both levels gave SIGNOFF
PASS, the outline goals included, and every own check passed; the run wrote
runs/signoff.csv. The final DEF of each level equals, byte for byte, that
of the same commit built in the working folder with 8 threads and in CI
with 4. The clone stood outside the project's folder, so ``lock`` was not
applicable; ``record`` was renewed.

2 Results
=========

The table gives the main figures of both reports and of flat timing on
sign-off's extraction (``build/verify/flat_timing/summary.txt``).

=================================  ==================  ==================  ================
Figure                             slot                dcss                Limit
=================================  ==================  ==================  ================
verdict                            SIGNOFF PASS        SIGNOFF PASS
setup slack, slow, func            +0.577 ns           +0.499 ns           >= 0
setup slack, slow, shift           +26.905 ns          +23.211 ns          >= 0
hold slack, fast, func             +0.067 ns           +0.091 ns           >= 0
hold slack, fast, shift            +0.067 ns           +0.058 ns           >= 0
placed cells                       26,777              13,312
die area (goal)                    1,043,091 um2       6,666,434 um2       1,043,100 / 6,666,500
utilization                        58.4%               67.9%
power (workload)                   22.4 mW             105.0 mW
static IR drop                     0.022%              0.157%              <= 1.5%
DRC markers, router violations     0, 0                0, 0                0
coverage, lines / branches         100% / 100%         97.6% / 96.0%       >= 90%
mutants, all / control             96.7% / 100%        100% / 100%         85% / 70%
flat core clock insertion          --                  2.49 / 1.15 ns      <= 5.1 ns
flat core clock skew               --                  0.36 / 0.24 ns      <= 0.8 ns
flat lane clock insertion, skew    --                  1.18, 0.12 ns       <= 2.7, 0.5 ns
flat Gray delay, spread            --                  0.40, 0.09 ns       <= 6.0, 1.5 ns
=================================  ==================  ==================  ================

Pairs in the flat rows are the slow and fast corners; the lane and Gray
rows give the worst lane at the slow corner (0.50, 0.06 and 0.16, 0.03 ns
at the fast corner).

3 Worst paths
=============

The worst paths of each level, mode and corner are listed below, from the
reports' slack items.

======  =====  ====  =====  =========  ================================================================
Level   Mode   Crn   Check  Slack      Path
======  =====  ====  =====  =========  ================================================================
slot    func   slow  setup  +0.577     ``u_dec_state/u_macro/B_DOUT[1]`` to ``u_fir_decimator.sample_i[1]``
slot    func   fast  hold   +0.067     ``coef_write_data[29]`` to ``u_coef/u_macro/A_DIN[29]``
slot    shift  slow  setup  +28.70     ``coef_wdata[28]`` to ``coef_write_data[28]``
slot    shift  fast  hold   +0.067     ``coef_write_data[29]`` to ``u_coef/u_macro/A_DIN[29]``
dcss    func   slow  setup  +0.499     ``u_register_file.frame_len_q[2]`` to ``u_lane_aligner.g_lane[1].read_pointer_q[4]``
dcss    func   fast  hold   +0.091     ``scan_in[23]`` to ``u_stack_adder.pair_q_q[25]`` (SCD)
dcss    shift  slow  setup  +23.21     ``core_rst_n`` to ``u_slot1/rst_n``
dcss    shift  fast  hold   +0.058     ``lane1_i[2]`` to ``u_lane_buffer1.g_entry[9].word_q[14]``
======  =====  ====  =====  =========  ================================================================

The slack figures of section 2 also cover output, recovery and removal
checks, so a mode's worst register path can have more slack than its
figure. The top's shift-mode hold, +0.017 ns in run 07, is +0.058 ns, since
the ECO stage times the shift mode too (run 08).

4 Own checks
============

``make own-checks`` ran after the two sign-off runs: the scan chains of both
levels (4 and 24 chains, each in order, from input to output without
inversion and in one clock domain), the chains' shift simulation, the
four-state simulation of RTL and netlists, and flat timing in both modes
at both corners on sign-off's extraction (every limit met). ``make views``
then wrote and read back every hand-off view and placed the PLL in the
keep-out without a clash.

5 Not checked
=============

The kit's stricter antenna deck (the top's diodes at slot outputs) ran on
the same GDS outside the run: no marker in any of its 31 rules.
