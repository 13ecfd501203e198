// ==========================================================================
// nco.sv: phase accumulator with quarter-wave sine and cosine
// ==========================================================================

module nco (
  input  logic               clk,
  input  logic               advance,
  input  logic        [31:0] step,
  output logic signed [14:0] cosine,
  output logic signed [14:0] sine
);

  logic [31:0] phase;
  logic  [9:0] index;
  logic  [7:0] sine_address;
  logic  [7:0] cosine_address;
  logic [13:0] sine_magnitude;
  logic [13:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  // phase accumulator, zero until the first advance
  always_ff @(posedge clk) begin
    if (advance) begin
      phase <= phase + step;
    end else begin
      phase <= '0;
    end
  end

  // quadrant folding, cosine is the sine a quarter turn ahead
  assign index            = phase[31:22];
  assign sine_address     = index[8] ? ~index[7:0] : index[7:0];
  assign cosine_address   = ~sine_address;
  assign sine_negative    = index[9];
  assign cosine_negative  = index[9] ^ index[8];
  assign sine_magnitude   = dcss_tables_pkg::QUARTER_SINE[sine_address];
  assign cosine_magnitude = dcss_tables_pkg::QUARTER_SINE[cosine_address];

  always_ff @(posedge clk) begin
    sine   <= sine_negative   ? -$signed({1'b0, sine_magnitude})   : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

endmodule
