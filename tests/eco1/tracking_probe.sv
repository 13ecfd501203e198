// ==========================================================================
// tracking_probe.sv: lane tracking windows seen inside the aligner
// ==========================================================================
// A diagnostic for run records, bound into the testbench only by the
// probe build. The testbench itself never looks inside the design.

module tracking_probe;

  localparam logic [2:0] S_TRACK  = 3'd2;
  localparam logic [2:0] S_PLACED = 3'd3;
  localparam logic [2:0] S_UP     = 3'd6;
  localparam logic [2:0] S_UNFIT  = 3'd7;

  logic [2:0] state [4];
  logic [2:0] state_before [4];
  int         track_start [4];
  int         cycle = 0;

  assign state[0] = dcss_tb.dut.u_lane_aligner.g_lane[0].state_q;
  assign state[1] = dcss_tb.dut.u_lane_aligner.g_lane[1].state_q;
  assign state[2] = dcss_tb.dut.u_lane_aligner.g_lane[2].state_q;
  assign state[3] = dcss_tb.dut.u_lane_aligner.g_lane[3].state_q;

  always @(posedge dcss_tb.core_clk) begin
    cycle <= cycle + 1;
    for (int n = 0; n < 4; n++) begin
      if (state[n] == S_TRACK && state_before[n] != S_TRACK) track_start[n] = cycle;
      if (state[n] == S_PLACED && state_before[n] == S_TRACK)
        $display("PROBE lane %0d: tracked %0d cycles (from cycle %0d), window period %0d cycles",
                 n, cycle - track_start[n], track_start[n],
                 1 << (6 + int'(dcss_tb.dut.u_lane_aligner.window)));
      if (state[n] == S_UP && state_before[n] != S_UP)
        $display("PROBE lane %0d: up in cycle %0d", n, cycle);
      if (state[n] == S_UNFIT && state_before[n] != S_UNFIT)
        $display("PROBE lane %0d: UNFIT in cycle %0d", n, cycle);
      state_before[n] = state[n];
    end
  end

endmodule

bind dcss_tb tracking_probe u_tracking_probe ();
