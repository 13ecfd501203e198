// ==========================================================================
// cic_interpolator.sv: full-width CIC interpolator
// ==========================================================================

module cic_interpolator #(
  parameter int ORDER = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic         [4:0] rate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               clip
);

  localparam int WIDTH = 16 + 4 * (ORDER - 1);

  // ========================================================================
  // Output shift
  // ========================================================================
  // Su(R) - 1, Su(R) the largest Su with 2^Su <= R^(N-1)
  function automatic logic [31:0][4:0] output_shift_table();
    logic [31:0][4:0] table_value;
    for (int entry = 0; entry < 32; entry++) begin
      longint power;
      int     bits;
      int     limited;
      limited = entry < 2 ? 2 : (entry > 16 ? 16 : entry);
      power   = 1;
      for (int stage = 1; stage < ORDER; stage++) begin
        power = power * limited;
      end
      bits = 0;
      while ((64'sd1 <<< (bits + 1)) <= power) begin
        bits++;
      end
      table_value[entry] = 5'(bits - 1);
    end
    return table_value;
  endfunction

  localparam logic [31:0][4:0] OUTPUT_SHIFT = output_shift_table();

  // ========================================================================
  // Control
  // ========================================================================
  logic       [4:0] output_shift;
  logic [ORDER:1]   comb_valid;
  logic             clip_i;
  logic             clip_q;

  always_ff @(posedge clk) begin
    output_shift <= OUTPUT_SHIFT[rate];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= '0;
    end else if (!run) begin
      comb_valid <= '0;
    end else begin
      comb_valid <= {comb_valid[ORDER-1:1], in_valid};
    end
  end

  // ========================================================================
  // Data path, I and Q
  // ========================================================================
  logic signed [15:0] channel_in   [2];
  logic signed [15:0] channel_out  [2];
  logic               channel_clip [2];

  assign channel_in[0] = in_i;
  assign channel_in[1] = in_q;

  for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
    // comb k grows by one bit, so 16 + k bits hold it without wrapping
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH-1:0] comb_value [ORDER+1];
    /* verilator lint_on UNUSEDSIGNAL */
    logic        [WIDTH-1:0] integrator_value [ORDER+1];
    logic signed [WIDTH-1:0] shifted;

    assign comb_value[0] = WIDTH'(channel_in[channel]);

    // combs at the low rate
    for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_comb
      logic                        enable;
      logic signed [16+stage-2:0]  previous;
      logic signed [16+stage-1:0]  difference;

      assign enable = (stage == 1) ? in_valid : comb_valid[stage-1];

      always_ff @(posedge clk) begin
        if (!run) begin
          previous <= '0;
        end else if (enable) begin
          previous <= comb_value[stage-1][16+stage-2:0];
        end
      end

      // read only in the cycle after enable, so it needs no hold
      always_ff @(posedge clk) begin
        difference <= (16+stage)'($signed(comb_value[stage-1][16+stage-2:0])) - (16+stage)'(previous);
      end

      assign comb_value[stage] = WIDTH'(difference);
    end

    // zero insertion
    assign integrator_value[0] = comb_valid[ORDER] ? comb_value[ORDER] : '0;

    // integrators at the full rate
    for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_integrator
      logic [WIDTH-1:0] total;

      always_ff @(posedge clk) begin
        total <= (run ? total : '0) + integrator_value[stage-1];
      end

      assign integrator_value[stage] = total;
    end

    // rnd(v_N, Su) = rnd(v_N >> (Su - 1), 1)
    assign shifted = $signed(integrator_value[ORDER]) >>> output_shift;

    round_saturate #(
      .INPUT_WIDTH  (WIDTH),
      .SHIFT        (1),
      .OUTPUT_WIDTH (16)
    ) u_round (
      .value  (shifted),
      .result (channel_out[channel]),
      .clip   (channel_clip[channel])
    );
  end

  assign clip_i = channel_clip[0];
  assign clip_q = channel_clip[1];

  // output register
  always_ff @(posedge clk) begin
    out_i <= channel_out[0];
    out_q <= channel_out[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= run && (clip_i || clip_q);
    end
  end

endmodule
