// ==========================================================================
// round_saturate.sv: round half up, then saturate
// ==========================================================================

module round_saturate #(
  parameter int INPUT_WIDTH  = 32,
  parameter int SHIFT        = 1,
  parameter int OUTPUT_WIDTH = 16
) (
  input  logic signed [INPUT_WIDTH-1:0]  value,
  output logic signed [OUTPUT_WIDTH-1:0] result,
  output logic                           clip
);

  localparam int ROUNDED_WIDTH = INPUT_WIDTH - SHIFT + 1;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [INPUT_WIDTH:0]                biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [ROUNDED_WIDTH-1:0]            rounded;
  logic        [ROUNDED_WIDTH-OUTPUT_WIDTH:0] top_bits;

  // formed one bit wider, so the half never wraps
  assign biased  = (INPUT_WIDTH+1)'(value) + (INPUT_WIDTH+1)'(1 << (SHIFT - 1));
  assign rounded = biased[INPUT_WIDTH:SHIFT];

  assign top_bits = rounded[ROUNDED_WIDTH-1:OUTPUT_WIDTH-1];
  assign clip     = !((&top_bits) || !(|top_bits));

  always_comb begin
    if (!clip) begin
      result = rounded[OUTPUT_WIDTH-1:0];
    end else if (rounded[ROUNDED_WIDTH-1]) begin
      result = {1'b1, {(OUTPUT_WIDTH-1){1'b0}}};
    end else begin
      result = {1'b0, {(OUTPUT_WIDTH-1){1'b1}}};
    end
  end

endmodule
