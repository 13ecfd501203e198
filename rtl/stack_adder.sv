// ==========================================================================
// stack_adder.sv: stacked sum of the slots for the DAC
// ==========================================================================

module stack_adder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][15:0] slot_i,
  input  logic [3:0][15:0] slot_q,
  input  logic [3:0]      slot_running,
  input  logic [2:0]      shift,
  output logic [13:0]     dac_i,
  output logic [13:0]     dac_q,
  output logic            dac_valid
);

  logic [3:0][15:0] spine_i_q;
  logic [3:0][15:0] spine_q_q;
  logic [3:0]       spine_running_q;

  logic [1:0][16:0] pair_i_q;
  logic [1:0][16:0] pair_q_q;
  logic             pair_running_q;

  logic [17:0]      sum_i;
  logic [17:0]      sum_q;
  logic [13:0]      stack_i_q;
  logic [13:0]      stack_q_q;
  logic             stack_running_q;

  logic [13:0]      dac_i_q;
  logic [13:0]      dac_q_q;
  logic             dac_valid_q;

  // rnd(sum, shift) then sat14
  function automatic logic [13:0] round_shift_saturate(input logic [17:0] sum, input logic [2:0] shift_bits);
    logic signed [18:0] biased;
    logic signed [18:0] rounded;
    biased = $signed({sum[17], sum});
    if (shift_bits != 3'd0) begin
      biased = biased + (19'sd1 <<< (shift_bits - 3'd1));
    end
    rounded = biased >>> shift_bits;
    if (rounded > 19'sd8191) begin
      return 14'h1FFF;
    end else if (rounded < -19'sd8192) begin
      return 14'h2000;
    end else begin
      return rounded[13:0];
    end
  endfunction

  // second stage sums
  assign sum_i = {pair_i_q[0][16], pair_i_q[0]} + {pair_i_q[1][16], pair_i_q[1]};
  assign sum_q = {pair_q_q[0][16], pair_q_q[0]} + {pair_q_q[1][16], pair_q_q[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_i_q       <= '0;
      spine_q_q       <= '0;
      spine_running_q <= '0;
      pair_i_q        <= '0;
      pair_q_q        <= '0;
      pair_running_q  <= 1'b0;
      stack_i_q       <= '0;
      stack_q_q       <= '0;
      stack_running_q <= 1'b0;
      dac_i_q         <= '0;
      dac_q_q         <= '0;
      dac_valid_q     <= 1'b0;
    end else begin
      // spine
      spine_i_q       <= slot_i;
      spine_q_q       <= slot_q;
      spine_running_q <= slot_running;

      // first adder stage
      for (int p = 0; p < 2; p++) begin
        pair_i_q[p] <= {spine_i_q[2*p][15], spine_i_q[2*p]} + {spine_i_q[2*p+1][15], spine_i_q[2*p+1]};
        pair_q_q[p] <= {spine_q_q[2*p][15], spine_q_q[2*p]} + {spine_q_q[2*p+1][15], spine_q_q[2*p+1]};
      end
      pair_running_q <= |spine_running_q;

      // second stage, round and saturate
      stack_i_q       <= round_shift_saturate(sum_i, shift);
      stack_q_q       <= round_shift_saturate(sum_q, shift);
      stack_running_q <= pair_running_q;

      // DAC output register
      dac_i_q     <= stack_i_q;
      dac_q_q     <= stack_q_q;
      dac_valid_q <= stack_running_q;
    end
  end

  assign dac_i     = dac_i_q;
  assign dac_q     = dac_q_q;
  assign dac_valid = dac_valid_q;

endmodule
