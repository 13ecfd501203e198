// ==========================================================================
// cic_decimator.sv: CIC decimator with Hogenauer pruning
// ==========================================================================

module cic_decimator #(
  parameter int ORDER = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic         [4:0] rate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic               clip
);

  localparam int WIDTH  = 16 + 4 * ORDER;
  localparam int STAGES = 2 * ORDER;

  // ========================================================================
  // Widths and shifts
  // ========================================================================
  // B_j of the pruning table, with B_0 = 0
  function automatic int discard(int stage);
    if (stage == 0) begin
      return 0;
    end
    return dcss_tables_pkg::CIC_PRUNE[ORDER][stage];
  endfunction

  // G(R) = 4N - b(R), b(R) the smallest b with 2^b >= R^N
  function automatic logic [31:0][4:0] input_shift_table();
    logic [31:0][4:0] table_value;
    for (int entry = 0; entry < 32; entry++) begin
      longint power;
      int     bits;
      int     limited;
      limited = entry < 2 ? 2 : (entry > 16 ? 16 : entry);
      power   = 1;
      for (int stage = 0; stage < ORDER; stage++) begin
        power = power * limited;
      end
      bits = 0;
      while ((64'sd1 <<< bits) < power) begin
        bits++;
      end
      table_value[entry] = 5'(4 * ORDER - bits);
    end
    return table_value;
  endfunction

  localparam logic [31:0][4:0] INPUT_SHIFT = input_shift_table();
  localparam int OUTPUT_SHIFT = discard(STAGES + 1) - discard(STAGES);
  localparam int COMB_WIDTH   = WIDTH - discard(STAGES);

  // ========================================================================
  // Control
  // ========================================================================
  logic       [4:0] input_shift;
  logic [ORDER:1]   integrator_valid;
  logic       [3:0] phase;
  logic             sample;
  logic [ORDER:1]   comb_valid;
  logic             clip_i;
  logic             clip_q;

  // static while running, registered off the adder path
  always_ff @(posedge clk) begin
    input_shift <= INPUT_SHIFT[rate];
  end

  // integrator j holds a_j[n] of n >= 0 once integrator_valid[j] is set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_valid <= '0;
    end else if (!run) begin
      integrator_valid <= '0;
    end else begin
      integrator_valid <= {integrator_valid[ORDER-1:1], 1'b1};
    end
  end

  // rate counter, sampling a_N[i R + R - 1]
  assign sample = integrator_valid[ORDER] && (phase == 4'(rate - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (!integrator_valid[ORDER] || sample) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= '0;
      out_valid  <= 1'b0;
    end else if (!run) begin
      comb_valid <= '0;
      out_valid  <= 1'b0;
    end else begin
      comb_valid <= {comb_valid[ORDER-1:1], sample};
      out_valid  <= comb_valid[ORDER];
    end
  end

  // ========================================================================
  // Data path, I and Q
  // ========================================================================
  logic signed [15:0] channel_in  [2];
  logic signed [15:0] channel_out [2];
  logic               channel_clip [2];

  assign channel_in[0] = in_i;
  assign channel_in[1] = in_q;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    // stage values at full scale, the pruned bits held as zeros
    /* verilator lint_off UNUSEDSIGNAL */
    logic [WIDTH-1:0] scaled [STAGES+1];
    /* verilator lint_on UNUSEDSIGNAL */

    // input shifted by G(R), which never wraps because G(R) <= 3N
    assign scaled[0] = WIDTH'(channel_in[channel]) << input_shift;

    // integrators
    for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_integrator
      localparam int STAGE_WIDTH = WIDTH - discard(stage);

      logic [STAGE_WIDTH-1:0] total;

      always_ff @(posedge clk) begin
        total <= (integrator_valid[stage] ? total : '0) + scaled[stage-1][WIDTH-1:discard(stage)];
      end

      assign scaled[stage] = WIDTH'(total) << discard(stage);
    end

    // combs at the decimated rate
    for (genvar stage = ORDER + 1; stage <= STAGES; stage++) begin : gen_comb
      localparam int STAGE_WIDTH = WIDTH - discard(stage);

      logic                   enable;
      logic [STAGE_WIDTH-1:0] step;
      logic [STAGE_WIDTH-1:0] previous;
      logic [STAGE_WIDTH-1:0] difference;

      assign enable = (stage == ORDER + 1) ? sample : comb_valid[stage-ORDER-1];
      assign step   = scaled[stage-1][WIDTH-1:discard(stage)];

      always_ff @(posedge clk) begin
        if (!run) begin
          previous <= '0;
        end else if (enable) begin
          previous <= step;
        end
      end

      // read only in the cycle after enable, so it needs no hold
      always_ff @(posedge clk) begin
        difference <= step - previous;
      end

      assign scaled[stage] = WIDTH'(difference) << discard(stage);
    end

    // output rounding
    round_saturate #(
      .INPUT_WIDTH  (COMB_WIDTH),
      .SHIFT        (OUTPUT_SHIFT),
      .OUTPUT_WIDTH (16)
    ) u_round (
      .value  (scaled[STAGES][WIDTH-1:discard(STAGES)]),
      .result (channel_out[channel]),
      .clip   (channel_clip[channel])
    );
  end

  assign clip_i = channel_clip[0];
  assign clip_q = channel_clip[1];

  // written to the delay line in the cycle of out_valid alone
  always_ff @(posedge clk) begin
    out_i <= channel_out[0];
    out_q <= channel_out[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= comb_valid[ORDER] && (clip_i || clip_q);
    end
  end

endmodule
