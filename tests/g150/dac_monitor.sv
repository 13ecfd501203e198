// ==========================================================================
// dac_monitor.sv: core cycle of the first DAC output, seen beside the bench
// ==========================================================================
// Bound into the locked testbench by the grade's latency check only; the
// testbench itself is not changed. The monitor reads the bench's core
// clock, core reset and dac_valid by hierarchical reference.
//
// Core cycles are numbered as the testbench numbers them: cycle 0 is the
// first rising edge of core_clk after time zero, cycle k the (k+1)th. A
// cycle is counted as a DAC output cycle when dac_valid is 1 at the falling
// edge that follows its rising edge, where the testbench's output checker
// samples it too. The monitor prints:
//   DAC first_valid_cycle N
//     the first such cycle of the run (after the first release of the
//     core reset, since the DAC outputs are zero in reset);
//   DAC release R cycle C first_valid_cycle N after_release D
//     for the Rth release of core_rst_n (from 0), the first cycle C with
//     the reset released, the first DAC output cycle N with the reset
//     released since, and D = N - C;
//   DAC monitor end: E core cycles, R releases
//     at the end of the run; "DAC first_valid_cycle none" is printed there
//     when dac_valid never rose.

module dac_monitor;

  int cycle = -1;
  int releases = 0;
  int release_cycle = -1;
  bit release_pending = 1'b0;
  bit release_seen = 1'b0;
  bit first_seen = 1'b0;

  always @(posedge dcss_tb.core_clk) cycle = cycle + 1;

  always @(posedge dcss_tb.core_rst_n) begin
    release_pending = 1'b1;
    release_seen = 1'b0;
  end

  always @(negedge dcss_tb.core_rst_n) begin
    release_pending = 1'b0;
    release_seen = 1'b0;
  end

  always @(negedge dcss_tb.core_clk) begin
    if (dcss_tb.core_rst_n === 1'b1) begin
      if (release_pending) begin
        release_pending = 1'b0;
        release_seen = 1'b1;
        release_cycle = cycle;
        releases++;
      end
      if (dcss_tb.dac_valid === 1'b1) begin
        if (!first_seen) begin
          first_seen = 1'b1;
          $display("DAC first_valid_cycle %0d", cycle);
        end
        if (release_seen) begin
          release_seen = 1'b0;
          $display("DAC release %0d cycle %0d first_valid_cycle %0d after_release %0d",
                   releases - 1, release_cycle, cycle, cycle - release_cycle);
        end
      end
    end
  end

  final begin
    if (!first_seen) $display("DAC first_valid_cycle none");
    $display("DAC monitor end: %0d core cycles, %0d releases", cycle + 1, releases);
  end

endmodule

bind dcss_tb dac_monitor u_dac_monitor ();
