.. ==========================================================================
.. 05_slot_signoff.rst: first whole sign-off of the slot
.. ==========================================================================

=======================================
Run 05: first whole sign-off of slot
=======================================

1 Failure
=========

The first whole ``signoff run`` of ``slot``, on the routed slot of an
earlier build of the run 04 flow (hold margin 0.1 ns), passed every check
it finished except slack. The report's lines were::

    FAIL  slack        40 of 42 items passed, 843 s
      fail hold/func/fast_1p32V_m40C: -0.002716 ns (at least 0),
        coef_write_data[17]$_DFF_P_/Q to u_coef/u_macro/A_DIN[17];
        1 of 4038 endpoints miss, by 0.002716 ns in all
      fail hold/shift/fast_1p32V_m40C: -0.002747 ns (at least 0), same path

2 Diagnosis and fix
===================

The flow's last report showed +0.05 ns of hold into the SRAMs' data pins at
the fast corner, against sign-off's -0.003 ns: sign-off extracts the fast
corner with minimum RC, which shortens the short register-to-SRAM wires.
The flow's hold margin was raised from 0.1 to 0.2 ns at both levels, so
repair leaves room for that difference. The run was stopped during DRC,
because the layout had been rebuilt under it.

=========================  ===============  ===============
Hold at the fast corner    Flow (ns)        Sign-off (ns)
=========================  ===============  ===============
margin 0.1 ns              +0.05            -0.003
margin 0.2 ns              +0.100           see run 06
=========================  ===============  ===============
