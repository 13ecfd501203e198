// ==========================================================================
// complex_mixer.sv: complex multiply by the NCO phasor
// ==========================================================================

module complex_mixer #(
  parameter int INPUT_WIDTH = 12,
  parameter int SHIFT       = 10,
  parameter bit UP          = 1'b0
) (
  input  logic                          clk,
  input  logic                          clear,
  input  logic signed [INPUT_WIDTH-1:0] in_i,
  input  logic signed [INPUT_WIDTH-1:0] in_q,
  input  logic signed [14:0]            cosine,
  input  logic signed [14:0]            sine,
  output logic signed [15:0]            out_i,
  output logic signed [15:0]            out_q,
  output logic                          clip
);

  // UP = 1 multiplies by exp(+j theta), UP = 0 by exp(-j theta)
  localparam int PRODUCT_WIDTH = INPUT_WIDTH + 15;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 1;

  logic signed [PRODUCT_WIDTH-1:0] product_ic;
  logic signed [PRODUCT_WIDTH-1:0] product_qs;
  logic signed [PRODUCT_WIDTH-1:0] product_qc;
  logic signed [PRODUCT_WIDTH-1:0] product_is;
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [15:0]              rounded_i;
  logic signed [15:0]              rounded_q;
  logic                            clip_i;
  logic                            clip_q;

  // products
  always_ff @(posedge clk) begin
    product_ic <= PRODUCT_WIDTH'(in_i) * PRODUCT_WIDTH'(cosine);
    product_qs <= PRODUCT_WIDTH'(in_q) * PRODUCT_WIDTH'(sine);
    product_qc <= PRODUCT_WIDTH'(in_q) * PRODUCT_WIDTH'(cosine);
    product_is <= PRODUCT_WIDTH'(in_i) * PRODUCT_WIDTH'(sine);
  end

  // sums
  if (UP) begin : gen_up
    assign sum_i = SUM_WIDTH'(product_ic) - SUM_WIDTH'(product_qs);
    assign sum_q = SUM_WIDTH'(product_qc) + SUM_WIDTH'(product_is);
  end else begin : gen_down
    assign sum_i = SUM_WIDTH'(product_ic) + SUM_WIDTH'(product_qs);
    assign sum_q = SUM_WIDTH'(product_qc) - SUM_WIDTH'(product_is);
  end

  round_saturate #(
    .INPUT_WIDTH  (SUM_WIDTH),
    .SHIFT        (SHIFT),
    .OUTPUT_WIDTH (16)
  ) u_round_i (
    .value  (sum_i),
    .result (rounded_i),
    .clip   (clip_i)
  );

  round_saturate #(
    .INPUT_WIDTH  (SUM_WIDTH),
    .SHIFT        (SHIFT),
    .OUTPUT_WIDTH (16)
  ) u_round_q (
    .value  (sum_q),
    .result (rounded_q),
    .clip   (clip_q)
  );

  // output register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_i <= '0;
      out_q <= '0;
      clip  <= 1'b0;
    end else begin
      out_i <= rounded_i;
      out_q <= rounded_q;
      clip  <= clip_i | clip_q;
    end
  end

endmodule
