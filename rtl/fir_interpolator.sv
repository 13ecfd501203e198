// ==========================================================================
// fir_interpolator.sv: interpolate-by-two channel filter, one MAC per cycle
// ==========================================================================

module fir_interpolator #(
  parameter int TAP_DELAY = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               run,
  input  logic         [4:0] rate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  input  logic signed [15:0] tap,
  output logic               state_write_enable,
  output logic         [7:0] state_write_address,
  output logic        [31:0] state_write_data,
  output logic               state_read_enable,
  output logic         [7:0] state_read_address,
  input  logic        [31:0] state_read_data,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid,
  output logic               clip
);

  // ========================================================================
  // Delay line write side
  // ========================================================================
  // The first frame of the decimating filter writes d[-1] = 0 to address 0
  logic [7:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (!run) begin
      write_count <= '0;
    end else if (in_valid) begin
      write_count <= write_count + 8'd1;
    end
  end

  assign state_write_enable  = in_valid;
  assign state_write_address = write_count;
  assign state_write_data    = {in_q, in_i};

  // ========================================================================
  // Frame schedule
  // ========================================================================
  // Frame g runs TAP_DELAY cycles behind the decimating filter. Half p
  // (cycles p R .. p R + R - 1) reads d[g - 2 - j], j = 0 .. R - 1, at
  // address g - 1 - j.
  logic       half;
  logic [3:0] cycle;
  logic [7:0] newest;
  logic [4:0] written;
  logic       half_end;
  logic       read_valid;

  assign half_end = run && (cycle == 4'(rate - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half    <= 1'b0;
      cycle   <= '0;
      newest  <= '1;
      written <= '0;
    end else if (!run) begin
      half    <= 1'b0;
      cycle   <= '0;
      newest  <= '1;
      written <= '0;
    end else if (half_end) begin
      half    <= !half;
      cycle   <= '0;
      if (half) begin
        newest  <= newest + 8'd1;
        written <= written[4] ? written : written + 5'd1;
      end
    end else begin
      cycle   <= cycle + 4'd1;
    end
  end

  assign read_valid         = run && ({1'b0, cycle} < written);
  assign state_read_enable  = read_valid;
  assign state_read_address = newest - 8'(cycle);

  // ========================================================================
  // Multiply-accumulate
  // ========================================================================
  logic signed  [15:0] tap_pipe [TAP_DELAY];
  logic                read_valid_pipe;
  logic          [3:1] first_pipe;
  logic          [5:1] last_pipe;
  logic signed  [15:0] sample_i;
  logic signed  [15:0] sample_q;
  logic signed  [31:0] product_i;
  logic signed  [31:0] product_q;
  logic signed  [36:0] total_i;
  logic signed  [36:0] total_q;
  logic signed  [15:0] rounded_i;
  logic signed  [15:0] rounded_q;
  logic                clip_i;
  logic                clip_q;

  // the tap of cycle k reaches the multiplier with the sample of cycle k
  always_ff @(posedge clk) begin
    tap_pipe[0] <= tap;
    for (int stage = 1; stage < TAP_DELAY; stage++) begin
      tap_pipe[stage] <= tap_pipe[stage-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= 1'b0;
      first_pipe      <= '0;
      last_pipe       <= '0;
    end else begin
      read_valid_pipe <= read_valid;
      first_pipe      <= {first_pipe[2:1], cycle == 4'd0};
      last_pipe       <= run ? {last_pipe[4:1], half_end} : '0;
    end
  end

  always_ff @(posedge clk) begin
    sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
    sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
    product_i <= 32'(sample_i) * 32'(tap_pipe[TAP_DELAY-1]);
    product_q <= 32'(sample_q) * 32'(tap_pipe[TAP_DELAY-1]);
    total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
    total_q   <= (first_pipe[3] ? 37'sd0 : total_q) + 37'(product_q);
  end

  // ========================================================================
  // Output register, e[2g - 4 + p]
  // ========================================================================
  round_saturate #(
    .INPUT_WIDTH  (37),
    .SHIFT        (15),
    .OUTPUT_WIDTH (16)
  ) u_round_i (
    .value  (total_i),
    .result (rounded_i),
    .clip   (clip_i)
  );

  round_saturate #(
    .INPUT_WIDTH  (37),
    .SHIFT        (15),
    .OUTPUT_WIDTH (16)
  ) u_round_q (
    .value  (total_q),
    .result (rounded_q),
    .clip   (clip_q)
  );

  // the combs take it only in the cycle of out_valid
  always_ff @(posedge clk) begin
    out_i <= rounded_i;
    out_q <= rounded_q;
  end

  assign out_valid = last_pipe[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= 1'b0;
    end else begin
      clip <= last_pipe[4] && (clip_i || clip_q);
    end
  end

endmodule
