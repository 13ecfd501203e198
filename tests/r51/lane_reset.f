// ==========================================================================
// lane_reset.f: file list of the lane reset skew bench
// ==========================================================================
+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
rtl/dcss_tables_pkg.sv
rtl/round_saturate.sv
rtl/nco.sv
rtl/complex_mixer.sv
rtl/cic_decimator.sv
rtl/fir_decimator.sv
rtl/fir_interpolator.sv
rtl/cic_interpolator.sv
rtl/sram_2p_256x32.sv
rtl/sram_1p_256x32.sv
rtl/clock_gate.sv
rtl/slot.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/lane_buffer.sv
rtl/lane_aligner.sv
rtl/input_crossbar.sv
rtl/register_file.sv
rtl/register_bridge.sv
rtl/ahb_subordinate.sv
rtl/ahb_registers.sv
rtl/stack_adder.sv
rtl/dcss.sv
tests/r51/lane_reset_tb.sv
