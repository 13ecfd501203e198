// ==========================================================================
// lockstep_inner.sv: inner registers of the lockstep bench
// ==========================================================================
// A second top beside lockstep_tb: just before each rising edge out of
// reset, every register that the revision's gates hold must equal release
// 2.1's (the phase, settings, request and coefficient word, whose gates
// load them whenever release 2.1's register would change, and every
// datapath register). The input registers are compared while the slot is
// enabled, the only cycles in which a run can read them. make
// lp-lockstep-sim runs it; sign-off's mutant builds lack the inner names,
// so its extra bench is lockstep_tb alone.

module lockstep_inner;

  `define SAME(NAME) \
    if (lockstep_tb.dut.NAME !== lockstep_tb.ref_slot.NAME) begin \
      $display("LOCKSTEP FAIL: cycle %0d, %s: %h against release 2.1's %h", lockstep_tb.cycle, `"NAME`", lockstep_tb.dut.NAME, lockstep_tb.ref_slot.NAME); \
      $fatal(1); \
    end \
    lockstep_tb.compared++;

  task automatic compare();
    `SAME(out_i) `SAME(out_q) `SAME(coef_ack) `SAME(coef_rdata) `SAME(stat_running) `SAME(stat_clip)
    if (lockstep_tb.dut.enabled === 1'b1) begin
      `SAME(in_i_reg) `SAME(in_q_reg)
    end
    `SAME(x_i) `SAME(x_q) `SAME(down_freq) `SAME(up_freq) `SAME(coef_write_reg) `SAME(coef_address)
    `SAME(coef_write_data) `SAME(coef_word)
    `SAME(u_down_nco.phase) `SAME(u_down_nco.sine) `SAME(u_down_nco.cosine)
    `SAME(u_up_nco.phase) `SAME(u_up_nco.sine) `SAME(u_up_nco.cosine)
    `SAME(u_down_mixer.product_ic) `SAME(u_down_mixer.product_qs) `SAME(u_down_mixer.product_qc)
    `SAME(u_down_mixer.product_is) `SAME(u_down_mixer.out_i) `SAME(u_down_mixer.out_q) `SAME(u_down_mixer.clip)
    `SAME(u_up_mixer.product_ic) `SAME(u_up_mixer.product_qs) `SAME(u_up_mixer.product_qc)
    `SAME(u_up_mixer.product_is) `SAME(u_up_mixer.out_i) `SAME(u_up_mixer.out_q) `SAME(u_up_mixer.clip)
    `SAME(u_cic_decimator.gen_channel[0].gen_integrator[1].total)
    `SAME(u_cic_decimator.gen_channel[0].gen_integrator[2].total)
    `SAME(u_cic_decimator.gen_channel[0].gen_integrator[3].total)
    `SAME(u_cic_decimator.gen_channel[1].gen_integrator[1].total)
    `SAME(u_cic_decimator.gen_channel[1].gen_integrator[2].total)
    `SAME(u_cic_decimator.gen_channel[1].gen_integrator[3].total)
    `SAME(u_cic_decimator.gen_channel[0].gen_comb[4].previous)
    `SAME(u_cic_decimator.gen_channel[1].gen_comb[6].previous)
    `SAME(u_fir_decimator.sample_i) `SAME(u_fir_decimator.sample_q)
    `SAME(u_fir_decimator.product_i) `SAME(u_fir_decimator.product_q)
    `SAME(u_fir_decimator.total_i) `SAME(u_fir_decimator.total_q)
    `SAME(u_fir_interpolator.tap_pipe[0]) `SAME(u_fir_interpolator.tap_pipe[3])
    `SAME(u_fir_interpolator.sample_i) `SAME(u_fir_interpolator.sample_q)
    `SAME(u_fir_interpolator.product_i) `SAME(u_fir_interpolator.product_q)
    `SAME(u_fir_interpolator.total_i) `SAME(u_fir_interpolator.total_q)
    `SAME(u_cic_interpolator.gen_channel[0].gen_integrator[1].total)
    `SAME(u_cic_interpolator.gen_channel[0].gen_integrator[3].total)
    `SAME(u_cic_interpolator.gen_channel[1].gen_integrator[2].total)
    `SAME(u_cic_interpolator.gen_channel[1].gen_comb[1].previous)
    `SAME(u_cic_interpolator.out_i) `SAME(u_cic_interpolator.out_q)
  endtask

  always @(negedge lockstep_tb.clk) begin
    if (lockstep_tb.rst_n) compare();
  end

endmodule
