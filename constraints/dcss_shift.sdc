# ==========================================================================
# dcss_shift.sdc: scan shift constraints of the top
# ==========================================================================

# ==========================================================================
# Clock
# ==========================================================================
# The test clock muxes drive the lane and AHB trees from core_clk, so it is
# the only clock of the mode.
create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ==========================================================================
# Mode
# ==========================================================================
# Shift mode holds both test controls high: every tree runs on core_clk,
# the reset synchronizers pass their ports through, every clock gate is
# open and every scan flop takes its chain input.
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
# quarter of the cycle each way. The reset ports count among them, since
# the bypassed synchronizers hand them straight to the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [get_ports {core_rst_n lane*_rst_n lane*_i* lane*_q* lane*_frame lane*_valid
                        hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in*}]
set_input_delay  {*}$core -max 10.0 $inputs
set_input_delay  {*}$core -min  0.0 $inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min  0.0 [all_outputs]
