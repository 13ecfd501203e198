// ==========================================================================
// coef_stop.f: file list of the coefficient stop bench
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
tests/r51/coef_stop_tb.sv
