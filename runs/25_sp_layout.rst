.. ==========================================================================
.. 25_sp_layout.rst: single-port derivative, schedule and layout
.. ==========================================================================

=======================================================
Run 25: the single-port derivative, schedule and layout
=======================================================

1 Set-up
========

The derivative's limits (``signoff/slot_sp.limits.toml`` and
``signoff/dcss_sp.limits.toml``) were copied in unchanged, and its sign-off
configurations with their goals (+0.20 ns of setup at the slow corner and
+0.05 ns of hold at the fast corner, both modes, both levels) were
committed in ea33352, ahead of the first layout (a7b8f5e onwards). The
goals were never changed.

The RTL patch (``eco/sp/rtl.patch``, after release 2.1's) puts both state
memories on the single-port wrapper with the replay schedule of
specification section 13.2. The locked testbench passed its twelve runs
at 6.667 ns on the patched RTL before any layout, with the wrapper's
assertion active. ``make sp-schedule`` passes for every R from 2 to 16 at
CIC orders 3 to 5 and fails on a write moved into a read cycle.

2 Slot trials
=============

Each trial ran the slot to GDS. Slack is the flow's own after its ECO
stage (slow setup, fast hold, functional mode); power is sign-off's figure
where a sign-off run was made.

=====  ===================================================  ==================  ===========  =====================================
Trial  Change                                               Slack               Power        Cause found
=====  ===================================================  ==================  ===========  =====================================
s1     replay schedule, outline 1095.36 x 842.94 um, the    +0.418 / +0.075 ns  26.16 mW     slot 0 runs 30% of the workload and
       grade's settings; placed 55.6% (floorplan check)                                      every flop is clocked every cycle
                                                                                             (flops 14.45 mW, SRAMs 1.06 mW)
s2     clock gates on the occasional registers; the         +0.382 / +0.064 ns  22.08 mW     four-state start-up unknown at gate
       slot's outputs loaded with 0.8 pF in layout, as                                       level: gated registers with no reset
       the grade's (s1 lacked it, which the top's trial                                      behind an enable that compares them
       t2 showed)                                                                            with their input
s3     gated settings, request and phase registers also     +0.352 / +0.052 ns  --           sign-off's RTL register check read
       clocked in reset                                                                      the held and replay words as
                                                                                             memories (arrays written on several
                                                                                             clocks); it had failed since s1
s4     one register per held and replay word under its      +0.423 / +0.066 ns  see run 26   --
       own gate
=====  ===================================================  ==================  ===========  =====================================

Sign-off's power figure of the slot by cell class, s1 against s2 (slot 0
at R = 2 over the workload):

============================  ===========  ===========
Class                         s1           s2
============================  ===========  ===========
flops                         14.45 mW     11.00 mW
clock tree and gates          5.29 mW      4.95 mW
logic, buffers and inverters  5.37 mW      5.07 mW
SRAMs                         1.06 mW      1.06 mW
whole slot                    26.16 mW     22.08 mW
============================  ===========  ===========

Release 3.0's slot took 25.65 mW, its SRAMs 1.41 mW (``u_dec_state``
0.568, ``u_int_state`` 0.463, ``u_coef`` 0.379 mW). The derivative's are
0.437, 0.240 and 0.378 mW. The duty of ``u_coef``'s enable over the
workload is 0.304, which is the share of the workload in which slot 0
runs.

The slack of each SRAM's sides on s4's final slot is given in the
specification, section 13.5 (read data +0.426 to +0.729 ns, address,
enables and write data +1.29 ns or more; the newest-word register +1.55
ns). The SRAM clock hook's report (lead of each clock pin on its capture
registers, slow corner):

==============================  ===========  ===========  ==========
Pin                             Lead before  Lead after   Captures
==============================  ===========  ===========  ==========
u_dec_state/u_macro/A_CLK       0.036 ns     0.367 ns     96
u_int_state/u_macro/A_CLK       0.020 ns     0.353 ns     32
u_coef/u_macro/A_CLK            0.025 ns     0.323 ns     32
==============================  ===========  ===========  ==========

3 Top trials
============

Trials t0 to t2 ran on s1's slot views, through global routing, in
sessions of their own on the placed top (``make do-*-dcss_sp``).

=====  ===================================================  ==================  =====================================
Trial  Change                                               Slack               Cause found
=====  ===================================================  ==================  =====================================
t0     outline 3515.04 x 1757.70 um, west region 803.52     placement -4.904    --
       um, east 450.72 um, pins from                        ns (ideal clocks)
       ``scripts/sp_top_pin_list.py``
t1     tree at release 3.0's settings (200 um)              tree -0.561 /       register file clock gates in the
                                                            +0.101 ns; taps     east with 5 to 9 of their 32
                                                            2.85 ns, 13 delay   registers at the spine's west end
                                                            cells
t2     gates split by spine end before the tree             global route        slot outputs driven by
       (``flow/sp/dcss_clock_gates.tcl``), repeat 450 um    -1.211 / +0.101 ns  ``sg13g2_buf_1`` (s1 had no layout
                                                                                load), repair buffers at the spine's
                                                                                east mouth
t3     on s2's slot views, routed                           ECO +0.588 /        --
                                                            +0.111 ns
t4     on s4's slot views, routed                           ECO +0.449 /        --
                                                            +0.073 ns, shift
                                                            hold +0.101 ns
=====  ===================================================  ==================  =====================================

With release 3.0's settings the tree builder reported:

.. code-block:: text

   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large. Cells stand up to 2328 um apart.
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 1507.4 ps before its last register. Reports count that as skew; it passes -max_skew.
   [INFO CTS-0102]  Path depth 7 - 19
   [INFO CTS-0901]  Latency 953.9 - 2634.4 ps, skew 1680.5 ps, largest slew at a register 83.5 ps, wire 113096 um
   Clock balance: slots 2.848, west 2.850, east 2.848 ns, 13 delay cells

A walk of the tree below the east tap showed the gate and its registers
(release 2.0's 100 um repeat, trial placement):

.. code-block:: text

   clock_tap_east_2  level  1  u_ahb_registers.u_register_file.g_slot\[2\].u_down_freq_gate.u_cell at  3073.4   884.5  CLK 1.563   32 regs x  729.6..3324.5  8 below, regs 2.633..2.745

Each slot's frequency registers share one clock gate by the address
decode in the east region, but the placer puts the registers that feed the
west slots' ports at the spine's west end, 2.3 mm away, so the gate's net
spans the die and the builder balances the whole core clock to its far
registers. With the gates split by spine end the same tree read:

.. code-block:: text

   Clock gate u_ahb_registers.u_register_file.g_slot\[2\].u_down_freq_gate.u_cell: 9 of 32 registers on the west side go to a copy
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 696.6 ps before its last register. Reports count that as skew; it passes -max_skew.
   [INFO CTS-0102]  Path depth 7 - 15
   [INFO CTS-0901]  Latency 953.9 - 2230.6 ps, skew 1276.7 ps, largest slew at a register 84.0 ps, wire 98458 um
   Clock balance: slots 2.261, west 2.267, east 2.245 ns, 2 delay cells

With no sink far from its tap, the repeat distance was then compared on
the split tree: the latest registers came out at 2.58, 2.45, 2.36 and
2.34 ns at 100, 200, 300 and 450 um, and only 450 um, the trunk's own
repeat, was kept by the builder without CTS-0945. The top keeps 450 um.
On t3's placement the hook copied the register file's frame-length gate
for 3 of its 16 registers; on t4's it found every gate's registers on one
side and copied none, and the taps balanced at 2.285 ns with 2 delay
cells.

The top's trials t0 to t2 on s1's views missed at global route because
the slot had been laid out without its output load. A diagnosis run with
release 3.0's slot timing views on t2's settings read +0.308 / +0.116 ns
at global route, and the top on s2's views (t3) +0.393 / +0.104 ns there.

4 Equivalence of a copied gate
==============================

On t3 the copied gate had no partner in the RTL, and the top's equivalence
from any power-up state ended undecided (exit 2): the copy's latch may
power up in a state that the RTL's one gate lacks. From the resets held
four cycles it was proved equivalent. ``make equiv-dcss_sp`` therefore
compares from any power-up state, as every release did, and from the
resets only where the tree's log names a copy; t4 has none and is proved
from any power-up state.
