.. ==========================================================================
.. 26_sp_signoff.rst: clean sign-off of the single-port derivative
.. ==========================================================================

====================================================
Run 26: clean sign-off of the single-port derivative
====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit c9bb05a, with an empty build folder and an empty home folder. It
built both levels of the derivative (``make sp``), signed off ``slot_sp``,
wrote the slot's delivered timing views on that run's extraction, signed
off ``dcss_sp`` on them, ran the project's own checks (``make
sp-own-checks``), wrote the hand-off views, built release 3.0's levels for
their abstracts, ran the pin check, drew the pictures and printed the power
table, and ended with exit 0 after 5,833 s (97 minutes).
Its final DEFs were byte for byte those of the working folder's layouts of
run 25, trials s4 and t4 (SHA-256 4c90764f for the slot and 7136b653 for
the top). Commit d740981 adds the rows it recorded in
runs/signoff.csv and the pictures, after the commits that add the slot
bench's one-bit steps (section 5) and documents. CI (``.ci/run``, clean
clone, empty home folder, 4 threads) passed on commit e8b714e in 1,105 s
(18.4 minutes) beside it.

Before it, the working folder's sign-off of the same layouts had given
every check a pass but ``record`` (no recorded row yet) and, at the top,
``levels``, which needs the slot's run to say PASS.

2 Sign-off
==========

Both levels gave SIGNOFF PASS, with ``record`` not applicable on the
recording run::

    SIGNOFF PASS slot_sp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dcss_sp: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of both runs are given below.

==========================  ==================  ========================  ===============
Figure                      Slot                Top                       Goal
==========================  ==================  ========================  ===============
setup, func, slow           +0.426 ns           +0.428 ns                 >= +0.20 ns
setup, shift, slow          +27.112 ns          +22.505 ns                >= +0.20 ns
setup, func, typ / fast     +1.853 / +2.083 ns  +1.558 / +2.070 ns        --
hold, func, fast            +0.103 ns           +0.102 ns                 >= +0.05 ns
hold, shift, fast           +0.103 ns           +0.089 ns                 >= +0.05 ns
hold, func, slow            +0.338 ns           +0.338 ns                 --
die area                    923,323 um2         6,178,386 um2             <= 930,000 /
                                                                          6,200,000 um2
power (workload, 150 MHz)   22.57 mW            108.93 mW, 90.27 mW of    <= 23.4 /
                                                it in the slots           113.0 mW
output rate                 --                  149.99 Msps               >= 149.9 Msps
placed cells                27,507              14,442                    --
cell area                   387,852 um2         290,767 um2               --
static IR drop              0.054%              0.083%                    <= 1.5%
mutants, all / control      93.3% / 90.0%       sign-off's bars met       sign-off's bars
coverage, lines / branches  100% / 100%         sign-off's bars met       sign-off's bars
latest lane latency         6.947 cycles        6.947 cycles              < 8 cycles
DRC, LVS, antenna           clean               clean (main rules)        --
==========================  ==================  ========================  ===============

The slot's mutant figures are those of the locked testbench alone, which
is what binds at a release; its draw left ``pending`` of the decimating
filter without reset and ``pending`` stuck at 1 in the interpolating
filter, which change no output, and the coefficient port's unreachable
survivor. The top's draw left bit 2 of ``cfg_up_freq`` inverted in a
slot's settings-gate comparator, which the slot bench's one-bit steps of
commit 759e5b6 catch, and ``!store`` stuck at 1 in the interpolating
filter, which changes no output (verification plan, section 6).

3 Own checks
============

Every own check of ``make sp-own-checks`` passed, and the pin check, the
views and the power table after it:

========================  =================================================================
Check                     Result
========================  =================================================================
scan                      4 slot chains of 545 and 546 flops and 8 top chains, traced in
                          the final databases and shifted through both final netlists
four-state start-up       no unknown output after reset, on the RTL and on the slot's
                          synthesis under the top's final netlist
spares                    slot 500 (58 clusters and 36 flops), 174 ties; top 797 (94
                          clusters and 45 flops), 282 ties; none in use; largest distance
                          to a gate 124.2 / 123.4 um, to a flop 214.6 / 240.2 um
floorplan                 slot 55.7% placed without spares, 1.30:1; top 65.2%, 2.00:1,
                          keep-out covered on every layer
Metal5 keep-out           no top Metal5 within 2 um of any slot's ``u_int_state``
equivalence               both final netlists EQUIVALENT to the derivative's RTL from any
                          power-up state (the final top has no copied clock gate)
latency against 2.1       12 runs at 6.667 ns and 12 at 7.5 ns, every latency line,
                          section line 0 cycle and first DAC output equal (131 s)
single-port assertion     ``+test=workload`` passes; with a write moved into a read cycle
                          the wrapper's error comes first
pins                      216 slot and 285 top signal pins on release 3.0's edges, layers
                          and order
views                     36 files in ``build/views_sp`` and the manifest, which names
                          the derivative
power table               as specification section 13.6 and the README
========================  =================================================================

The in-context timing (each level extracted with the other's wires, both
modes, both corners) gave the figures below; every limit was met.

=================================  ===================  ===================
Figure                             Alone                In context
=================================  ===================  ===================
flat setup, slow, func             +0.409 ns            +0.298 ns
flat hold, fast, func              +0.023 ns            +0.007 ns
flat hold, fast, shift             +0.027 ns            +0.025 ns
core clock insertion, slow / fast  2.615 / 1.151 ns     2.635 / 1.157 ns
core clock skew, slow / fast       0.476 / 0.250 ns     0.488 / 0.255 ns
lane clocks, insertion / skew      <= 1.375 / 0.157 ns  <= 1.375 / 0.157 ns
Gray delay / spread, slow          <= 0.394 / 0.047 ns  <= 0.394 / 0.047 ns
capacitance added, slots / top     --                   1.6% to 2.8% / 5.0%
=================================  ===================  ===================

The worst hold path of both levels together is the top's DAC output
(``u_stack_adder.dac_i_q[5]`` to ``dac_i[5]``) at the fast corner. Flat
timing takes the DAC ports against the mean clock arrival over both
levels, and the derivative's slots are clocked 0.12 ns after the top's
registers at that corner (1.151 against 1.032 ns of insertion), so the
margin is thinner than sign-off's +0.102 ns for the top alone and than
release 3.0's +0.083 ns in context; it stays above zero.

4 Not checked
=============

The top's DRC ran the main rules only, as in release 3.0, and neither
level's density. The clean run's slot bench lacked the one-bit steps of
commit 759e5b6, which the release runs include (run 27).
