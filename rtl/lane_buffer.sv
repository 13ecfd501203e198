// ==========================================================================
// lane_buffer.sv: lane write side, entries and Gray pointer
// ==========================================================================

module lane_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [11:0]       lane_i,
  input  logic [11:0]       lane_q,
  input  logic              lane_frame,
  input  logic              lane_valid,
  output logic [15:0][24:0] entries,
  output logic [4:0]        write_gray
);

  logic [24:0] write_word;
  logic [4:0]  write_pointer_q;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray_q;

  // word from the ports, zero when not valid
  assign write_word = lane_valid ? {lane_frame, lane_i, lane_q} : '0;

  // write pointer and its Gray copy
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // the Gray register feeds the core synchronizer with no logic between
  assign write_gray = write_gray_q;

  // entries, each clocked only in the cycle that writes it
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [24:0] word_q;

    assign entry_enable = write_pointer_q[3:0] == 4'(e);

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_word;
    end

    assign entries[e] = word_q;
  end

endmodule
