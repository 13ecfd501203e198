// ==========================================================================
// fir_decimator.sv: decimate-by-two channel filter, one MAC per cycle
// ==========================================================================

module fir_decimator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               input_run,
  input  logic               run,
  input  logic         [4:0] rate,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  input  logic signed [15:0] tap,
  output logic         [4:0] frame_cycle,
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
  // c[i] goes to address i mod 256. The count clears with the run of the
  // decimator, so that no late word of a run moves the next one.
  logic [7:0] write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (!input_run) begin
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
  // Cycle k of frame g reads tap k and c[2g - 1 - k]. Words older than the
  // start are never written, so they are read as zero.
  logic [4:0] cycle;
  logic [7:0] newest;
  logic [5:0] written;
  logic       frame_end;
  logic       read_valid;

  assign frame_end = run && (cycle == 5'(2 * rate - 6'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle   <= '0;
      newest  <= '1;
      written <= '0;
    end else if (!run) begin
      cycle   <= '0;
      newest  <= '1;
      written <= '0;
    end else if (frame_end) begin
      cycle   <= '0;
      newest  <= newest + 8'd2;
      written <= written[5] ? written : written + 6'd2;
    end else begin
      cycle   <= cycle + 5'd1;
    end
  end

  assign frame_cycle        = cycle;
  assign read_valid         = run && ({1'b0, cycle} < written);
  assign state_read_enable  = read_valid;
  assign state_read_address = newest - 8'(cycle);

  // ========================================================================
  // Multiply-accumulate
  // ========================================================================
  logic                read_valid_pipe;
  logic          [3:1] first_pipe;
  logic          [4:1] last_pipe;
  logic signed  [15:0] sample_i;
  logic signed  [15:0] sample_q;
  logic signed  [31:0] product_i;
  logic signed  [31:0] product_q;
  logic signed  [36:0] total_i;
  logic signed  [36:0] total_q;
  logic                clip_i;
  logic                clip_q;

  // the first flag is left free while idle, so the totals reload zero products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_pipe <= 1'b0;
      first_pipe      <= '0;
      last_pipe       <= '0;
    end else begin
      read_valid_pipe <= read_valid;
      first_pipe      <= {first_pipe[2:1], cycle == 5'd0};
      last_pipe       <= run ? {last_pipe[3:1], frame_end} : '0;
    end
  end

  always_ff @(posedge clk) begin
    sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
    sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
    product_i <= 32'(sample_i) * 32'(tap);
    product_q <= 32'(sample_q) * 32'(tap);
    total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
    total_q   <= (first_pipe[3] ? 37'sd0 : total_q) + 37'(product_q);
  end

  // ========================================================================
  // Output, d[f] while the totals are complete
  // ========================================================================
  round_saturate #(
    .INPUT_WIDTH  (37),
    .SHIFT        (15),
    .OUTPUT_WIDTH (16)
  ) u_round_i (
    .value  (total_i),
    .result (out_i),
    .clip   (clip_i)
  );

  round_saturate #(
    .INPUT_WIDTH  (37),
    .SHIFT        (15),
    .OUTPUT_WIDTH (16)
  ) u_round_q (
    .value  (total_q),
    .result (out_q),
    .clip   (clip_q)
  );

  assign out_valid = last_pipe[4];
  assign clip      = last_pipe[4] && (clip_i || clip_q);

endmodule
