.. ==========================================================================
.. 23_g150_signoff.rst: clean sign-off of the 150 MHz grade
.. ==========================================================================

====================================================
Run 23: clean sign-off of the 150 MHz grade
====================================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a fresh clone of
commit 1718174, with an empty build folder and an empty home folder. It
built both levels of the grade (``make g150``), signed off ``slot_150``,
wrote the slot's delivered timing views on that run's extraction, signed
off ``dcss_150`` on them, ran the project's own checks
(``make g150-own-checks``), wrote the hand-off views, built release 2.1's
levels for their abstracts, ran the pin check and drew the pictures, and
ended with exit 0 after 5,162 s (86 minutes). Its final DEFs were byte for
byte those of the working folder's layouts of run 22 (SHA-256 6237e063 for
the slot and db498911 for the top). Commit b6e84de adds the rows it
recorded in runs/signoff.csv and the pictures. CI (``.ci/run``, clean
clone, empty home folder, 4 threads) passed on commit 2cb716a in 1,283 s
(21.4 minutes) beside it; its first attempt, on 1718174, stopped at the
four-state start-up, which named the top's final netlist where CI builds
the top through placement only, and was mended in 2cb716a.

2 Sign-off
==========

Both levels gave SIGNOFF PASS, with ``record`` not applicable on the
recording run::

    SIGNOFF PASS slot_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dcss_150: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of both runs are given below.

==========================  ==================  ========================  ===============
Figure                      Slot                Top                       Goal
==========================  ==================  ========================  ===============
setup, func, slow           +0.371 ns           +0.560 ns                 >= +0.20 ns
setup, shift, slow          +27.169 ns          +22.738 ns                >= +0.20 ns
setup, func, typ / fast     +1.937 / +2.125 ns  +1.596 / +2.121 ns        --
hold, func, fast            +0.086 ns           +0.111 ns                 >= +0.05 ns
hold, shift, fast           +0.086 ns           +0.098 ns                 >= +0.05 ns
hold, func, slow            +0.255 ns           +0.358 ns                 --
output rate                 --                  149.99 Msps               >= 149.9 Msps
placed cells                28,415              14,968                    --
cell area                   376,278 um2         294,673 um2               --
power (workload, 150 MHz)   25.6 mW             121.6 mW, 102.6 mW of it  --
                                                in the slots
static IR drop              0.023%              0.130%                    <= 1.5%
mutants, all / control      96.7% / 95.0%       100% / 100%               sign-off's bars
coverage, lines / branches  100% / 100%         99.0% / 97.6%             sign-off's bars
latest lane latency         6.947 cycles        6.947 cycles              < 8 cycles
DRC, LVS, antenna           clean               clean (main rules)        --
==========================  ==================  ========================  ===============

The notes of the runs that bear on the release: the slot's only mutant
survivor is 25 (``coef_access`` stuck at 1, caught by the slot-level bench
only, as in release 2.0); the top's DRC runs the kit's main rules only and
density is unchecked at both levels; the top's mutant draw set aside 19
mutants by rule (RAM idle pins, unused reads, word order or scan mode)
and drew others in their place.

3 In-context timing
===================

The top and its four slots were timed flat on sign-off's extraction at
6.667 ns, alone and with each level extracted with the other's wires
(``make g150-incontext``).

==================================  ==================  ====================  =========
Figure                              Alone               With the other level  Limit
==================================  ==================  ====================  =========
setup, func, slow: top / slots      +0.558 / +0.369 ns  +0.464 / +0.369 ns    >= 0
hold, func, fast: top / slots       +0.088 / +0.099 ns  +0.083 / +0.099 ns    >= 0
setup, shift, slow (worst)          +22.597 ns          +22.427 ns            >= 0
hold, shift, fast (worst)           +0.092 ns           +0.091 ns             >= 0
core clock insertion, slow / fast   2.939 / 1.245 ns    2.963 / 1.267 ns      <= 5.1 ns
core clock skew, slow / fast        0.477 / 0.196 ns    0.501 / 0.213 ns      <= 0.8 ns
lane clock insertion, slow (worst)  1.263 ns (lane 3)   1.263 ns              <= 2.7 ns
lane clock skew, slow (worst)       0.156 ns (lane 3)   0.156 ns              <= 0.5 ns
Gray delay, slow / fast (worst)     0.489 / 0.192 ns    0.489 / 0.192 ns      <= 6.0 ns
Gray spread, slow / fast (worst)    0.148 / 0.048 ns    0.148 / 0.048 ns      <= 1.5 ns
capacitance added, slots / top      --                  1.7 to 2.7% / 4.9%    --
==================================  ==================  ====================  =========

The worst path of the whole design is ``u_int_state``'s read into the
interpolating filter's ``sample_i`` (+0.369 ns), the class that the SRAM
read clocks serve. The SRAM clock pins' lead adds to the core clock's
skew: 0.50 ns against 0.36 ns in release 2.1, within the limit.

4 Own checks
============

The project's own checks of the grade all passed in the run.

===============================================  =============================================================
Check                                            Result
===============================================  =============================================================
scan chains of both final netlists               4 and 24 chains as listed, every chain on one clock
scan shift simulation                            28 chains, every bit out as shifted in
four-state start-up (slot synthesis, top final)  no unknown output after reset, 233 DAC words
spares, slot / top                               501 / 768; gate types within 123.5 / 123.1 um, flops 237.4 /
                                                 239.9 um (limits 150 and 300 um); ties drive 7 inputs at most
floorplan, slot / top                            56.9% / 67.7% without spares, every rule of release 2.0
Metal5 keep-out over the spine-side SRAMs        no Metal5 of the top within 2 um
equivalence of both final netlists               EQUIVALENT, with scan_en held at 0
latency against release 2.1                      12 runs equal (latency lines, section cycles, first
                                                 DAC output)
in-context timing                                every limit met in 8 sessions
hand-off views                                   36 files read back, manifest names the grade
pins against release 2.1                         slot 218 and top 287 pins, none moved
===============================================  =============================================================

Not checked in this run: density at either level, the top's DRC extra
rules, and release 2.1's views (``make signoff-r21``). Release 2.1's
levels were built only for their abstracts.
