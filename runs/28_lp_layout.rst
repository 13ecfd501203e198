.. ==========================================================================
.. 28_lp_layout.rst: low-power revision, breakdown, RTL and layout
.. ==========================================================================

==============================================================
Run 28: the low-power revision, power breakdown and layout
==============================================================

1 Set-up
========

The revision's limits (``signoff/slot_lp.limits.toml`` and
``signoff/dcss_lp.limits.toml``) were copied in unchanged, and its sign-off
configurations with their goals (+0.20 ns of setup at the slow corner and
+0.05 ns of hold at the fast corner, both modes, both levels) were
committed in 7a77f60, ahead of the first layout of the revision. The
goals were never changed. The machine of this run was new, so release
3.0's and release 4.0's layouts were rebuilt first (``make g150``, ``make
sp``, 4 threads each): their final DEFs came out byte-identical to runs 23
and 26 (SHA-256 6237e063 for release 3.0's slot, 4c90764f and 7136b653 for
release 4.0's slot and top).

2 Where the power goes
======================

Power-only sign-off runs on the rebuilt layouts (``make lp-power-base``)
gave 25.649 mW for release 3.0's slot and 22.567 mW for release 4.0's, as
runs 23 and 26 did, and 18.971 and 18.666 mW for the tops' own logic
(slots not counted). ``scripts/power_breakdown.py`` splits them by class
and by unit (specification, section 14.1). Porting the derivative's gates
alone predicts about 21.6 mW; the datapath's units still drew 6.5 mW of
flops in release 4.0 while slot 0 was stopped 70% of the time.

3 RTL
=====

``eco/lp/rtl.patch`` after release 2.1's: the derivative's gates without its
schedule, and the datapath's registers clocked by ``active`` (a run, SETTLE
= 15 cycles after it, after a coefficient read and after reset), the input
registers by ``cfg_enable``. Before any layout, the locked bench passed its
twelve runs at 6.667 ns, the slot bench passed both parts, and the
lockstep bench against release 2.1's slot passed three seeds of 400,000
cycles with every gated register compared; with SETTLE of 3, 4 or 5 it
fails (cycle 300 at SETTLE = 3: ``u_cic_decimator`` integrator 3 holds
1f7080 against zero), from 6 up it passes. The latency check (``make
lp-latency``) gave 12 runs equal at both 6.667 and 7.5 ns; its spoiled
copy failed all 12 runs at both periods while the bench passed 24 of 24.

4 Slot trials
=============

Each trial ran at 8 threads. Slack is the flow's own (slow setup, fast
hold, functional mode).

=====  ===================================================  ==================  ===========  =====================================
Trial  Change                                               Slack               Power        Cause found
=====  ===================================================  ==================  ===========  =====================================
t1     release 3.0's floorplan, pins and settings on the    tree +0.290 /       16.80 mW     the tree builder hangs one buffer
       revision's netlist; placed 56.9% (floorplan check)   +0.100 ns; routed                below each gate and one to three
                                                            +0.327 / +0.112 ns               levels more, and balances them
t2     pre-tree hook: one level of buffers of at most 8     tree +0.197 /       --           the builder takes each gate as a sink
       below each gate, gate at their centre; the tree      +0.100 ns, skew                  and cannot see the gate and buffer
       built on core_clk's own net (-clk_nets)              0.706 against                    below it: the gated registers come
                                                            0.542 ns                         about 0.17 ns late
=====  ===================================================  ==================  ===========  =====================================

The tree builder's lines for t1 and t2:

.. code-block:: text

   t1  [INFO CTS-0018]     Created 568 clock buffers.
   t1  [INFO CTS-0016]     Fanout distribution for the current clock = 1:7, 2:45, 3:46, 4:28, 5:18, 6:21, 7:33, 8:150..
   t1  [INFO CTS-0102]  Path depth 13 - 15
   t1  [INFO CTS-0901]  Latency 1979.4 - 2068.3 ps, skew 88.9 ps, largest slew at a register 100.4 ps, wire 56800 um
   t2  Clock gates given one level of buffers: 57 gates, 251 buffers
   t2  [INFO CTS-0018]     Created 258 clock buffers.
   t2  [INFO CTS-0102]  Path depth 11 - 21
   t2  [INFO CTS-0901]  Latency 2000.7 - 2169.3 ps, skew 168.6 ps, largest slew at a register 195.5 ps, wire 57705 um

Without ``-clk_nets`` the builder copied 199 of t2's buffers ("Made 199
copies of gates in the clock network") and hung them up to six levels
deep. The released slot is t1. ``make lp-gate-tree`` on it: 57 gates,
largest fanout below a gate 8, 2 to 4 buffer levels to a register, each
gate at most 63.3 um from its registers' centre. Its enables' worst setup
slack at the slow corner is +1.008 ns (``make lp-gate-enables``). The
hook of t2 is kept as ``scripts/lp_gate_level_trial.tcl``.

Sign-off of t1 in the working folder: setup +0.331 ns, hold +0.110 ns
(func, fast), power 16.798 mW, IR drop 0.0175%; every check passed but
coverage and mutants, whose lockstep bench then read the slot's inner
names (a mutant build lacks them; the bench was split into a port part for
sign-off and an inner part for the project's check), and ``record``. With
the split bench, mutants caught 30 of 30 and 20 of 20 (96.7% and 95.0% by
the locked bench alone; its one survivor, ``coef_access`` stuck at 1 in
the read enable of ``u_coef``, is caught by the lockstep bench's port
comparison of ``coef_rdata``).

5 Top trials
============

=====  ===================================================  ==================  =====================================
Trial  Change                                               Slack               Cause found
=====  ===================================================  ==================  =====================================
t1     release 3.0's settings on the revision's slot        sign-off +0.352 /   register file and bridge gates far
                                                            +0.095 ns; in       from some registers (CTS-0927, 1781
                                                            context +0.063 /    ps); taps 3.04 to 3.11 ns, 4 delay
                                                            +0.045 ns, skew     cells; the top's registers spread
                                                            0.67 ns             0.62 ns
t2     the derivative's gate-copy hook, repeat 450 um       sign-off +0.521 /   --
                                                            +0.119 ns (func),
                                                            +0.088 (shift); in
                                                            context +0.316 /
                                                            +0.054 ns, skew
                                                            0.48 ns
=====  ===================================================  ==================  =====================================

t2's hook copied five gates:

.. code-block:: text

   Clock gate u_ahb_registers.u_register_file.u_frame_len_gate.u_cell: 4 of 16 registers on the west side go to a copy
   Clock gate u_ahb_registers.u_register_file.g_slot\[2\].u_up_freq_gate.u_cell: 2 of 32 registers on the west side go to a copy
   Clock gate u_ahb_registers.u_register_file.g_slot\[2\].u_down_freq_gate.u_cell: 3 of 32 registers on the west side go to a copy
   Clock gate u_ahb_registers.u_register_file.g_slot\[0\].u_up_freq_gate.u_cell: 4 of 32 registers on the west side go to a copy
   Clock gate u_ahb_registers.u_register_bridge.u_coef_gate.u_cell: 6 of 41 registers on the west side go to a copy
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 1380.1 ps before its last register. Reports count that as skew; it passes -max_skew.

The top's equivalence is therefore proved from its resets (``make
equiv-dcss_lp``: EQUIVALENT). The working folder's sign-off of t2 failed
``levels``, ``lvs`` and ``drc`` only because the slot's GDS had been
written again (same content, new time stamp) after the slot's own run, so
that no run of the slot had judged it: the top's deck then looked inside
the slot and found the SRAM macros' Metal1 pin shapes off the 5 nm grid
(2,048 markers), and LVS asked for a clean slot. The clean sign-off (run
29) judges both levels from one build. t2's top drew 18.53 mW of its own.
In-context timing of t2: every limit met (``make lp-incontext``).
