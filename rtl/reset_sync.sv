// ==========================================================================
// reset_sync.sv: asynchronous assertion, synchronized release
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan controls the reset directly from its port. A kit mux keeps the
  // bypass a single cell, so the reset cannot glitch when the flops release.
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2_q),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
