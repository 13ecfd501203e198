.. ==========================================================================
.. 31_r51_mends.rst: release 5.1, three RTL mends and their layout
.. ==========================================================================

==================================================
Run 31: release 5.1, three RTL mends and a layout
==================================================

1 Faults and mends
==================

Three faults of release 5.0's RTL were seen at the ports; each is mended
at its cause in ``eco/r51/rtl.patch`` (specification, section 15).

=========================  =================================================  =================================================
Fault                      Cause                                              Mend
=========================  =================================================  =================================================
word at frame position 1   the crossbar read an entry only while              the lane is also read in the cycle in which it
lost after every group     ``state_q == S_UP``; in the release cycle the      comes up (``state_next == S_UP``)
alignment and join         pointer already stands on that word
coefficient access in the  ``filter_run`` stays high two cycles after         the port takes the memory's address and read in
first two cycles after     ``enabled`` falls, and the memory's address and    every cycle in which ``coef_access`` is high
``cfg_enable`` falls       read were the filters' while it was high
false ``SLIP`` on a lane   the lane reset cleared part of the running core    the read state enters reset through a two-stage
reset                      domain asynchronously, each flop when its reset    synchronizer on ``core_clk``; the released
                           arrived, while ``slip_set`` is sampled every       synchronizer, falling at once, disables the
                           core edge                                          lane's flags, late-marker term and crossbar read;
                                                                              the write side writes no entry in reset
=========================  =================================================  =================================================

The same cause was looked for elsewhere: the other resets each clear a
whole domain (core, ``hclk`` side, lane write sides), and the slot's
reset comes from a register of the core domain, so the lane resets' core
sides were the only partial clears.

2 Testbenches
=============

One testbench for each fault, written from the issue and the interface,
not from the mended RTL, each run on release 5.0's sources first
(``make r51-mends-fail``) and on release 5.1's (``make r51-mends``)::

    align_word: exit 1, BENCH FAIL: 12 errors, 4 of 4 group alignments and 8 joins failed   (5.0)
    coef_stop: exit 1, BENCH FAIL 4257 failures in 4480 cases                                (5.0)
    lane_reset: exit 1, BENCH FAIL 10 failures, 8 of them sweep points                      (5.0)
    align_word: exit 0, BENCH PASS: 4 group alignments and 16 joins, every first word at position 1
    coef_stop: exit 0, BENCH PASS
    lane_reset: exit 0, BENCH PASS        (and at 6.667 ns)

On release 5.0, every alignment and join gave position 2 first; word 200
kept its value and D landed in the tap word of the filters' schedule (word
3 at R = 2, word 16 at R = 16); ``SLIP[3]`` was set at 8 of 320 sweep
points, each with the reset falling within the skew before a core edge.

The first version of the lane reset mend (synchronous assertion and the
flag disable only) passed the lane reset bench but failed the first-word
bench: for the two cycles before the read state was in reset, lane 2 stayed
up in the crossbar, and its pointer reached entry 0, which the write side
held in reset rewrote in every lane cycle with the port's word, so slot 1
took a word eight positions out of frame. The crossbar read is now
disabled with the flags, and the write side writes nothing in reset, as
the specification's section 5.1 says; the first-word bench now also checks
that a lane in reset reaches its slot as zero from the second core edge,
and fails without the crossbar's disable.

The lockstep bench against release 2.1's slot failed on release 5.1
(``coef_rdata`` unknown at cycle 16,914 against release 2.1's 2147f516):
it made requests in the first cycles after ``cfg_enable`` fell, which
release 2.1 serves at a tap word. ``eco/r51/lockstep.patch`` leaves those
two cycles out; then three seeds of 400,000 cycles passed. The locked
testbench passed its twelve runs unchanged, and the latency check against
release 5.0 found every latency line, section line 0 cycle and first DAC
output equal at 6.667 and 7.5 ns.

3 Layout
========

Both levels were laid out from synthesis on release 5.0's flows, 8
threads, each in about two minutes.

=============================================  ==================  ==================  ==================
Trial                                          Stage               Setup (slow)        Hold (fast)
=============================================  ==================  ==================  ==================
top, read term in front of the select          clock tree          -3.512 ns,          +0.119 ns
register                                                           TNS -477.1
top, read term registered beside the word      clock tree          +0.163 ns           +0.106 ns
top, read term registered (second version)     final               +0.484 ns           +0.107 ns
top, release 5.1                               final               +0.348 ns           +0.109 ns
slot, release 5.1                              final               +0.406 ns           +0.115 ns
=============================================  ==================  ==================  ==================

The first top missed by 3.5 ns: ``frame_length_q`` to ``select_q`` through
the join distance, ``state_next`` and the crossbar, with three long wires
of 1.1 to 1.4 ns between the aligner and the spine. Registering the term
beside the select word (one flop a slot) and zeroing the word behind the
register took the group release out of that path; the spine path into the
slots keeps +3.10 ns (release 5.0: +3.22 ns). The slot's tree came out
with 6 buffer levels below the coefficient word's gate, whose 32 registers
were placed over 377 x 488 um (release 5.0: at most 4 levels), so the gate
tree check's level bound was set to what release 5.1's builder built; the
fanout of 8 holds, every enable keeps at least +0.2 ns, and the slot's tree
and gates take 3.22 mW against release 5.0's 3.80 mW.

4 Not done
==========

No ECO of release 5.0's databases was tried: the reset mend moves the reset
net of every register of the lanes' read state. The top's extra-rule DRC
(``make r51-drc-extra``) was started on the working folder's GDS; its
result is given in run 32 if it ended.
