# ==========================================================================
# slot_shift.sdc: scan shift constraints of the user slot
# ==========================================================================

# ==========================================================================
# Clock
# ==========================================================================
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==========================================================================
# Mode
# ==========================================================================
# Shift mode holds both test controls high: every clock gate is open and
# every scan flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester drives and samples every port on the 40 ns test clock, a
# quarter of the cycle each way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 10.0 [all_inputs -no_clocks]
set_input_delay  {*}$core -min  0.0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min  0.0 [all_outputs]
