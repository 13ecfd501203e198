.. ==========================================================================
.. verification.rst: test plan, reference model and test cases
.. ==========================================================================

==============================
Rocroi-DCSS verification plan
==============================

1 Approach
==========

The reference model (``model/dcss_model.py``) computes the stacked DAC output
bit for bit from the lane streams and the register settings, following the
specification (doc/plan.rst, sections 4 and 5, and doc/interface.rst,
section 5). Its case generator (``model/gen_cases.py``) writes the cases
under ``tests/cases/``. The self-checking testbench (``tb/dcss_tb.sv``)
drives the ports of ``dcss`` only, reads a case, and compares the DAC output
with the model cycle by cycle.

2 Case files
============

Each case file begins with one comment line naming its generator, which
``$readmemh`` skips. The line counts below count data lines only. The
committed files are the reference: regenerate a case only together with its
expected output.

2.1 Lane streams
----------------

Each lane repeats one frame of ``FRAME_LEN`` = 1024 words forever, so a slot
that starts on any frame marker sees the same input. Word 0 of every frame
carries the marker. ``lanes.hex`` holds 4 x 1024 lines; line 1024 n + k is
word k of lane n as 7 hex digits, ``{valid, frame, i[11:0], q[11:0]}`` (26
bits). A word with valid 0 may hold any I and Q in the file; the block stores
it as zero and the model does the same.

2.2 Register settings
---------------------

``regs.hex`` lists register writes to make, in order, before the lanes are
enabled: one write a line as two 8-digit hex words, address then data, ended
by the line ``ffffffff 00000000``. The list sets ``FRAME_LEN``,
``DAC_CTRL``, each slot's ``SLOT_RATE``, ``DOWN_FREQ``, ``UP_FREQ``, its
coefficient words and ``SLOT_CTRL`` with ``ENABLE`` = 0 and the slot's lane.
The testbench sets ``ENABLE`` itself.

2.3 Expected output
-------------------

``expect.hex`` holds 5 sections of 3072 lines. Section s (0 to 3) is the DAC
output when slot s alone runs, and section 4 the output when all four run,
having started on the same marker. Line n of a section is the DAC sample
``{dac_i[13:0], dac_q[13:0]}`` (28 bits, 7 hex digits) that follows from
slot outputs z[n], that is, the sample at the DAC port D_slot + 4 core
cycles after the slots' input registers hold x[n]. A slot started at n = 0
on the marker word (word 0) of its lane.

2.4 Cases
---------

The cases are listed below.

==============  ============================================================
Case            Settings
==============  ============================================================
``r2``          R = 2 in every slot, 27 MHz channels
``r5``          R = 5 in every slot, a rate that is not a power of two
``r16``         R = 16 in every slot, 3 MHz channels
``mixed``       R = 2, 3, 7 and 16 in slots 0 to 3, the sustained workload
==============  ============================================================

Every case has invalid words on some lanes. In ``r5`` slots 0 and 1 share
lane 2; in the other cases each slot takes a lane of its own, never its own
number in ``mixed``.

3 Model commands
================

The model's commands are listed below. Each exits with 1 when a check fails.

=============================================  ===========================================================
Command                                        Result
=============================================  ===========================================================
``python3 model/dcss_model.py --selftest``     tables, sine symmetry, CIC shifts, DC gain at R = 16, a
                                               tone moved by both oscillators
``python3 model/dcss_model.py --case DIR``     recomputes a case's expected output and compares it
``python3 model/gen_cases.py``                 writes the four cases
``python3 model/cic_drift.py``                 interpolator and slot at R = 16, N = 6, DC and full-scale
                                               inputs over 2 to 4 million samples, no drift (review R7);
                                               ``--prune`` truncates one bit in the third integrator and
                                               must fail
``python3 model/response.py``                  channel response at R = 2 and R = 16 (review R11)
=============================================  ===========================================================
