// ==========================================================================
// input_crossbar.sv: per-slot select registers reading the buffers
// ==========================================================================

module input_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [3:0][15:0][24:0] entries,
  input  logic [3:0][3:0]       read_address,
  input  logic [3:0]            lane_up,
  input  logic [3:0][1:0]       slot_lane,
  output logic [3:0][24:0]      select_word
);

  logic [3:0][24:0] lane_word;
  logic [3:0][24:0] select_q;

  // entry at each read pointer, zero while the lane is down
  for (genvar n = 0; n < 4; n++) begin : g_lane
    assign lane_word[n] = lane_up[n] ? entries[n][read_address[n]] : '0;
  end

  // the select register is the buffer read: nothing else lies between
  // the entries and it, so the path stays within its crossing bound
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        select_q[s] <= lane_word[slot_lane[s]];
      end
    end
  end

  assign select_word = select_q;

endmodule
