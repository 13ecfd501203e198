# ==========================================================================
# slot_func.sdc: functional-mode constraints of the user slot, 150 MHz grade
# ==========================================================================

# ==========================================================================
# Clock
# ==========================================================================
create_clock -name core_clk -period 6.667 [get_ports core_clk]

set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==========================================================================
# Mode
# ==========================================================================
# Functional mode holds both test controls low, so the clock gates follow
# their enables and the scan flops take their functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Drive, load and variation
# ==========================================================================
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load         0.010                  [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==========================================================================
# Port budgets
# ==========================================================================
# Every slot port meets a core_clk register of the top across the spine,
# and the top times the whole path against the slot's timing views. The
# delays below are the top's share of the 6.667 ns cycle, counted from the
# mean clock arrival at the slot's registers; the slot keeps the rest. The
# shares keep release 2.1's split of the cycle (0.6, 0.4 and 0.5 of it),
# rounded down to 50 ps for the slot; the plan (section 8.6) derives them
# with the late derate on each level's own clock tree past the point where
# the slot and top branches part.
#
#   ports                  top    slot   outside the slot
#   in_*                   4.0    2.667  select register and spine wire; the
#                                        slot registers the word at its pin
#   out_*                  4.0    2.667  spine wire into the spine register;
#                                        the slot drives it from a register
#   cfg_*, coef_ inputs,   2.65   4.017  register file, or the core reset
#   rst_n                                synchronizer and its tree; the slot
#                                        adds or decodes before its first
#                                        register and buffers the reset
#   coef_ack, coef_rdata,  3.3    3.367  into the register file
#   stat_*
#   scan_*                 3.34   3.327  half the cycle, as for any port
#
# The phase steps can change while the slot runs, so the cfg_ ports keep
# single-cycle timing like the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set spine_inputs [get_ports {in_i* in_q* in_frame}]
set_input_delay {*}$core -max 4.0 $spine_inputs
set_input_delay {*}$core -min 0.0 $spine_inputs

set register_inputs [get_ports {rst_n cfg_* coef_req coef_write coef_addr* coef_wdata*}]
set_input_delay {*}$core -max 2.65 $register_inputs
set_input_delay {*}$core -min 0.0 $register_inputs

set spine_outputs [get_ports {out_i* out_q*}]
set_output_delay {*}$core -max 4.0 $spine_outputs
set_output_delay {*}$core -min 0.0 $spine_outputs

set register_outputs [get_ports {coef_ack coef_rdata* stat_running stat_clip}]
set_output_delay {*}$core -max 3.3 $register_outputs
set_output_delay {*}$core -min 0.0  $register_outputs

set_input_delay  {*}$core -max 3.34 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0  [get_ports scan_in*]
set_output_delay {*}$core -max 3.34 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0  [get_ports scan_out*]
