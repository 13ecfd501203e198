# ==========================================================================
# dcss_func.sdc: functional-mode constraints of the top, 150 MHz grade
# ==========================================================================

# ==========================================================================
# Clocks
# ==========================================================================
create_clock -name core_clk  -period 6.667 [get_ports core_clk]
create_clock -name lane0_clk -period 6.667 [get_ports lane0_clk]
create_clock -name lane1_clk -period 6.667 [get_ports lane1_clk]
create_clock -name lane2_clk -period 6.667 [get_ports lane2_clk]
create_clock -name lane3_clk -period 6.667 [get_ports lane3_clk]
create_clock -name hclk      -period 20.0  [get_ports hclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ==========================================================================
# Mode
# ==========================================================================
# Functional mode holds both test controls low: the test clock muxes pass
# each port's own clock, the reset synchronizers are in circuit, the clock
# gates follow their enables and the scan flops take their functional data.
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
# Each budget counts from the mean arrival of its clock at the registers.
source /opt/signoff/sdc.tcl

# lanes, each on its own recovered clock
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane${lane}_clk]
    set words   [get_ports "lane${lane}_i* lane${lane}_q* lane${lane}_frame lane${lane}_valid"]
    set_input_delay {*}$outside -max 3.0 $words
    set_input_delay {*}$outside -min 0.5 $words
}

# DAC
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 3.4 [get_ports dac_*]
set_output_delay {*}$core -min 0.0 [get_ports dac_*]

# AHB-Lite; hresetn is released on hclk by the fabric, so it is timed too
set fabric      [at_mean_arrival hclk]
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay  {*}$fabric -max 10.0 $ahb_inputs
set_input_delay  {*}$fabric -min  0.0 $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min  0.0 $ahb_outputs

# scan chains, half a cycle (3.34 of 6.667 ns) of the clock that each chain runs on here:
# 0 to 15 the slots and 21 to 23 the top on core_clk, 16 to 19 the lanes,
# 20 the AHB side
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 21 22 23} {
    set_input_delay  {*}$core -max 3.34 [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$core -min 0.0  [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$core -max 3.34 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$core -min 0.0  [get_ports "scan_out\[$bit\]"]
}
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival lane${lane}_clk]
    set bit     [expr {16 + $lane}]
    set_input_delay  {*}$outside -max 3.34 [get_ports "scan_in\[$bit\]"]
    set_input_delay  {*}$outside -min 0.0  [get_ports "scan_in\[$bit\]"]
    set_output_delay {*}$outside -max 3.34 [get_ports "scan_out\[$bit\]"]
    set_output_delay {*}$outside -min 0.0  [get_ports "scan_out\[$bit\]"]
}
set_input_delay  {*}$fabric -max 10.0 [get_ports {scan_in[20]}]
set_input_delay  {*}$fabric -min  0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric -min  0.0 [get_ports {scan_out[20]}]

# ==========================================================================
# Asynchronous reset inputs
# ==========================================================================
# core_rst_n and laneN_rst_n reach only the reset synchronizers, which
# retime their release. Bound the wire below one core cycle and drop hold,
# since removal at an unrelated edge has no meaning.
set async_resets [get_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $async_resets
set_false_path -hold                    -from $async_resets

# ==========================================================================
# Crossings from the lane clocks to core_clk
# ==========================================================================
# The Gray write pointer changes one bit a lane cycle and meets the
# aligner's two-stage synchronizer. Bound its bus skew below a core cycle,
# so that the synchronized value is one of two neighbours, and drop hold,
# which has no meaning between unrelated clocks.
set gray_stages [get_cells u_lane_aligner*u_gray_sync*stage1_q*]
foreach lane {0 1 2 3} {
    set gray [get_cells "u_lane_buffer${lane}*write_gray_q*"]
    set_max_delay 6.0 -ignore_clock_latency -from $gray -to $gray_stages
    set_false_path -hold                    -from $gray -to $gray_stages
}

# The select registers and the aligner's frame-bit registers read an entry
# only once the synchronized pointer shows it written, at least 6.0 ns
# after its write edge. Bound the read path to that and drop hold, since
# the entry stands still while it is read.
set readers [get_cells {u_input_crossbar*select_q* u_lane_aligner*frame_q*}]
foreach lane {0 1 2 3} {
    set words [get_cells "u_lane_buffer${lane}*g_entry*word_q*"]
    set_max_delay 6.0 -ignore_clock_latency -from $words -to $readers
    set_false_path -hold                    -from $words -to $readers
}

# ==========================================================================
# Crossings from hclk to core_clk
# ==========================================================================
# The request level meets a two-stage synchronizer in the core domain.
# Bound it below a core cycle and drop hold, as for the lane pointers.
set request       [get_cells u_ahb_registers*u_ahb_subordinate*request_q*]
set request_stage [get_cells u_ahb_registers*u_request_sync*stage1_q*]
set_max_delay 6.0 -ignore_clock_latency -from $request -to $request_stage
set_false_path -hold                    -from $request -to $request_stage

# The held address, write flag and write data stand still from before the
# request rises until the acknowledge is seen, and the core reads them
# only in its access cycle. Bound every path into the core domain as for
# the request and drop hold, which the handshake covers.
set held [get_cells {u_ahb_registers*u_ahb_subordinate*held_address_q*
                     u_ahb_registers*u_ahb_subordinate*held_write_q*
                     u_ahb_registers*u_ahb_subordinate*held_wdata_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $held -to [get_clocks core_clk]
set_false_path -hold                    -from $held -to [get_clocks core_clk]

# ==========================================================================
# Crossings from core_clk to hclk
# ==========================================================================
# The acknowledge level and the core's ready state, low from a core reset
# until the core can serve, meet two-stage synchronizers on hclk. Bound
# them below a core cycle and drop hold.
set levels [get_cells {u_ahb_registers*u_register_bridge*acknowledge_q*
                       u_ahb_registers*u_register_bridge*core_ready_q*}]
set stages [get_cells {u_ahb_registers*u_acknowledge_sync*stage1_q*
                       u_ahb_registers*u_core_ready_sync*stage1_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $levels -to $stages
set_false_path -hold                    -from $levels -to $stages

# The response data and error flag load before the acknowledge rises and
# stand still until the next request, and the hclk side reads them only
# once it sees the synchronized acknowledge. Bound them as for the held
# request and drop hold.
set response [get_cells {u_ahb_registers*u_register_bridge*response_rdata_q*
                         u_ahb_registers*u_register_bridge*response_error_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $response -to [get_clocks hclk]
set_false_path -hold                    -from $response -to [get_clocks hclk]
