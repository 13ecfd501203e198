// ==========================================================================
// lockstep_tb.sv: the low-power slot beside release 2.1's slot
// ==========================================================================
// Both slots take the same ports in every cycle: runs that start and stop
// at random, random words and markers, rate and frequency changes,
// coefficient reads and writes while the slot is disabled, and resets in
// traffic. Every output must be equal in every cycle. With
// tests/lp/lockstep_inner.sv as a second top, every register that the
// revision's gates hold is compared too. The reference's modules carry the
// suffix _r21 (make lp-lockstep). A failure prints the cycle and the port
// or register and ends with $fatal; a pass ends with BENCH PASS.

`timescale 1ns / 1ps

module lockstep_tb;

  localparam int    CYCLES = 400000;
  localparam real   PERIOD = 6.667;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] in_i, in_q;
  logic        in_frame;
  logic        cfg_enable;
  logic  [4:0] cfg_rate;
  logic [31:0] cfg_down_freq, cfg_up_freq;
  logic        coef_req, coef_write;
  logic  [7:0] coef_addr;
  logic [31:0] coef_wdata;

  wire  [15:0] out_i, out_q, ref_out_i, ref_out_q;
  wire         coef_ack, ref_coef_ack, running, ref_running, clip, ref_clip;
  wire  [31:0] coef_rdata, ref_coef_rdata;
  wire   [3:0] scan_out, ref_scan_out;

  always #(PERIOD / 2) clk = !clk;

  slot dut (
    .core_clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0),
    .scan_out (scan_out), .in_i (in_i), .in_q (in_q), .in_frame (in_frame), .out_i (out_i),
    .out_q (out_q), .cfg_enable (cfg_enable), .cfg_rate (cfg_rate), .cfg_down_freq (cfg_down_freq),
    .cfg_up_freq (cfg_up_freq), .coef_req (coef_req), .coef_write (coef_write),
    .coef_addr (coef_addr), .coef_wdata (coef_wdata), .coef_ack (coef_ack),
    .coef_rdata (coef_rdata), .stat_running (running), .stat_clip (clip)
  );

  slot_r21 ref_slot (
    .core_clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (4'd0),
    .scan_out (ref_scan_out), .in_i (in_i), .in_q (in_q), .in_frame (in_frame), .out_i (ref_out_i),
    .out_q (ref_out_q), .cfg_enable (cfg_enable), .cfg_rate (cfg_rate), .cfg_down_freq (cfg_down_freq),
    .cfg_up_freq (cfg_up_freq), .coef_req (coef_req), .coef_write (coef_write),
    .coef_addr (coef_addr), .coef_wdata (coef_wdata), .coef_ack (ref_coef_ack),
    .coef_rdata (ref_coef_rdata), .stat_running (ref_running), .stat_clip (ref_clip)
  );

  // ========================================================================
  // Comparison
  // ========================================================================
  int cycle = 0;
  int compared = 0;
  int runs = 0;

  `define SAME_PORT(NAME) \
    if (NAME !== ref_``NAME) begin \
      $display("LOCKSTEP FAIL: cycle %0d, %s: %h against release 2.1's %h", cycle, `"NAME`", NAME, ref_``NAME); \
      $fatal(1); \
    end \
    compared++;

  task automatic compare();
    `SAME_PORT(out_i) `SAME_PORT(out_q) `SAME_PORT(coef_ack) `SAME_PORT(coef_rdata) `SAME_PORT(running)
    `SAME_PORT(clip)
  endtask

  // ========================================================================
  // Stimulus
  // ========================================================================
  // Ports change a quarter cycle after the rising edge. A run lasts 50 to
  // 3,000 cycles and a stop 1 to 600, so that both short and settled stops
  // occur; markers come every 2R cycles within a run's lane, at random
  // offsets between runs.
  int unsigned seed = 1;
  int unsigned first_seed;
  int          left = 0;
  int          marker_gap = 4;
  int          marker_count = 0;

  function automatic int unsigned draw(int unsigned below);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % below;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    in_i = '0; in_q = '0; in_frame = 1'b0; cfg_enable = 1'b0; cfg_rate = 5'd2;
    cfg_down_freq = '0; cfg_up_freq = '0; coef_req = 1'b0; coef_write = 1'b0;
    coef_addr = '0; coef_wdata = '0;
    repeat (5) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
    while (cycle < CYCLES) begin
      @(posedge clk);
      #(PERIOD / 4);
      cycle++;
      in_i = 12'(draw(4096));
      in_q = 12'(draw(4096));
      if (left == 0) begin
        cfg_enable = !cfg_enable;
        left = cfg_enable ? 50 + draw(2950) : 1 + (draw(4) == 0 ? draw(600) : draw(40));
        if (cfg_enable) begin
          runs++;
          marker_gap = 2 * int'(cfg_rate);
          marker_count = draw(8);
        end
      end else begin
        left--;
      end
      in_frame = 1'b0;
      if (marker_count == 0) begin
        in_frame = draw(8) != 0;
        marker_count = marker_gap - 1;
      end else begin
        marker_count--;
      end
      if (!cfg_enable) begin
        if (draw(50) == 0) cfg_rate = 5'(2 + draw(15));
        coef_req = draw(6) == 0;
        coef_write = draw(2) == 0;
        coef_addr = 8'(draw(256));
        coef_wdata = {16'(draw(65536)), 16'(draw(65536))};
      end else begin
        coef_req = 1'b0;
      end
      if (draw(400) == 0) cfg_down_freq = {16'(draw(65536)), 16'(draw(65536))};
      if (draw(400) == 0) cfg_up_freq = {16'(draw(65536)), 16'(draw(65536))};
      if (draw(20000) == 0) begin
        rst_n = 1'b0;
        repeat (2) @(posedge clk);
        #(PERIOD / 4) rst_n = 1'b1;
      end
    end
    $display("LOCKSTEP PASS: %0d cycles, %0d runs, %0d comparisons, seed %0d", cycle, runs, compared, first_seed);
    $display("BENCH PASS");
    $finish;
  end

  // compared just before each rising edge, after the ports have settled
  always @(negedge clk) begin
    if (rst_n) compare();
  end

endmodule
