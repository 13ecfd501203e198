// ==========================================================================
// slot.sv: user slot, tune, filter and move one channel
// ==========================================================================

module slot #(
  parameter int CIC_ORDER = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic  [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic  [3:0] scan_out,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_frame,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  input  logic        cfg_enable,
  input  logic  [4:0] cfg_rate,
  input  logic [31:0] cfg_down_freq,
  input  logic [31:0] cfg_up_freq,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic  [7:0] coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,
  output logic        stat_running,
  output logic        stat_clip
);

  // ==========================================================================
  // Schedule
  // ==========================================================================
  // Each part starts a fixed number of cycles after the input register
  // holds x[0], and the output register holds z[n] LATENCY cycles after
  // x[n]. The first frame of the channel filters comes 12 + 2N cycles before
  // the output and no earlier than 4 + 2N cycles after x[0], when c[-1]
  // would be written. The frame start takes up the order, so LATENCY is the
  // same for N = 3 to 6.
  localparam int LATENCY            = 40;
  localparam int TAP_DELAY          = 4;
  localparam int DECIMATOR_START    = 3;
  localparam int FILTER_START       = LATENCY - 12 - 2 * CIC_ORDER;
  localparam int INTERPOLATOR_START = FILTER_START + TAP_DELAY;
  localparam int UP_START           = LATENCY - 3;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic signed [11:0] in_i_reg;
  logic signed [11:0] in_q_reg;
  logic               in_frame_reg;
  logic               enabled;
  logic         [4:0] rate;
  logic        [31:0] down_freq;
  logic        [31:0] up_freq;
  logic               coef_request;
  logic               coef_write_reg;
  logic         [7:0] coef_address;
  logic        [31:0] coef_write_data;

  always_ff @(posedge core_clk) begin
    in_i_reg        <= in_i;
    in_q_reg        <= in_q;
    down_freq       <= cfg_down_freq;
    up_freq         <= cfg_up_freq;
    coef_write_reg  <= coef_write;
    coef_address    <= coef_addr;
    coef_write_data <= coef_wdata;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_reg <= 1'b0;
      enabled      <= 1'b0;
      rate         <= 5'd2;
      coef_request <= 1'b0;
    end else begin
      in_frame_reg <= in_frame;
      enabled      <= cfg_enable;
      rate         <= cfg_rate;
      coef_request <= coef_req;
    end
  end

  // ==========================================================================
  // Start and run flags
  // ==========================================================================
  logic       start;
  logic       starting;
  logic       running;
  logic [5:0] elapsed;
  logic       decimator_run;
  logic       filter_run;
  logic       interpolator_run;
  logic       up_run;

  assign start    = enabled && in_frame_reg && !running;
  assign starting = enabled && (running || start);

  // elapsed counts from 0 in the cycle after x[0], and a flag set at
  // START - 2 is high from START cycles after x[0]
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running          <= 1'b0;
      elapsed          <= '0;
      decimator_run    <= 1'b0;
      filter_run       <= 1'b0;
      interpolator_run <= 1'b0;
      up_run           <= 1'b0;
    end else begin
      running          <= starting;
      elapsed          <= !running ? '0 : (elapsed + 6'(~&elapsed));
      decimator_run    <= running && (decimator_run    || elapsed == 6'(DECIMATOR_START - 2));
      filter_run       <= running && (filter_run       || elapsed == 6'(FILTER_START - 2));
      interpolator_run <= running && (interpolator_run || elapsed == 6'(INTERPOLATOR_START - 2));
      up_run           <= running && (up_run           || elapsed == 6'(UP_START - 2));
    end
  end

  assign stat_running = running;

  // ==========================================================================
  // Down mixer
  // ==========================================================================
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [14:0] down_cosine;
  logic signed [14:0] down_sine;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;
  logic               down_clip;

  // Words before x[0] enter as zero. The phase steps with the next state of
  // running, so it is zero in the cycle of x[0] even when a marker restarts
  // the slot in the cycle after cfg_enable was low.
  always_ff @(posedge core_clk) begin
    x_i <= starting ? in_i_reg : 12'sd0;
    x_q <= starting ? in_q_reg : 12'sd0;
  end

  nco u_down_nco (
    .clk     (core_clk),
    .advance (starting),
    .step    (down_freq),
    .cosine  (down_cosine),
    .sine    (down_sine)
  );

  complex_mixer #(
    .INPUT_WIDTH (12),
    .SHIFT       (10),
    .UP          (1'b0)
  ) u_down_mixer (
    .clk    (core_clk),
    .clear  (1'b0),
    .in_i   (x_i),
    .in_q   (x_q),
    .cosine (down_cosine),
    .sine   (down_sine),
    .out_i  (mixed_i),
    .out_q  (mixed_q),
    .clip   (down_clip)
  );

  // ==========================================================================
  // CIC decimator
  // ==========================================================================
  logic signed [15:0] decimated_i;
  logic signed [15:0] decimated_q;
  logic               decimated_valid;
  logic               decimator_clip;

  cic_decimator #(
    .ORDER (CIC_ORDER)
  ) u_cic_decimator (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .run       (decimator_run),
    .rate      (rate),
    .in_i      (mixed_i),
    .in_q      (mixed_q),
    .out_i     (decimated_i),
    .out_q     (decimated_q),
    .out_valid (decimated_valid),
    .clip      (decimator_clip)
  );

  // ==========================================================================
  // Coefficient memory
  // ==========================================================================
  // Software reaches the memory only while the slot is disabled. The filters
  // read word k in cycle k of every frame.
  logic        coef_access;
  logic        coef_enable;
  logic        coef_read;
  logic  [4:0] frame_cycle;
  logic  [7:0] coef_memory_address;
  logic [31:0] coef_read_data;
  logic        coef_read_pending;
  logic        coef_access_pending;
  logic [31:0] coef_word;

  assign coef_access         = coef_request && !enabled;
  assign coef_read           = (coef_access && !coef_write_reg) || filter_run;
  assign coef_enable         = coef_access || filter_run;
  assign coef_memory_address = filter_run ? 8'(frame_cycle) : coef_address;

  sram_1p_256x32 u_coef (
    .clk        (core_clk),
    .enable     (coef_enable),
    .write      (coef_access && coef_write_reg),
    .read       (coef_read),
    .address    (coef_memory_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data)
  );

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_pending   <= 1'b0;
      coef_access_pending <= 1'b0;
      coef_ack            <= 1'b0;
    end else begin
      coef_read_pending   <= coef_read;
      coef_access_pending <= coef_access;
      coef_ack            <= coef_access_pending;
    end
  end

  // the memory output register, shared by the filters and the read port
  always_ff @(posedge core_clk) begin
    if (coef_read_pending) begin
      coef_word <= coef_read_data;
    end
  end

  assign coef_rdata = coef_word;

  // ==========================================================================
  // Decimating filter
  // ==========================================================================
  logic        decimator_state_write;
  logic  [7:0] decimator_state_write_address;
  logic [31:0] decimator_state_write_data;
  logic        decimator_state_read;
  logic  [7:0] decimator_state_read_address;
  logic [31:0] decimator_state_read_data;
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic               filtered_valid;
  logic               filter_clip;

  sram_2p_256x32 u_dec_state (
    .clk           (core_clk),
    .write_enable  (decimator_state_write),
    .write_address (decimator_state_write_address),
    .write_data    (decimator_state_write_data),
    .read_enable   (decimator_state_read),
    .read_address  (decimator_state_read_address),
    .read_data     (decimator_state_read_data)
  );

  fir_decimator u_fir_decimator (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .input_run           (decimator_run),
    .run                 (filter_run),
    .rate                (rate),
    .in_i                (decimated_i),
    .in_q                (decimated_q),
    .in_valid            (decimated_valid),
    .tap                 (coef_word[15:0]),
    .frame_cycle         (frame_cycle),
    .state_write_enable  (decimator_state_write),
    .state_write_address (decimator_state_write_address),
    .state_write_data    (decimator_state_write_data),
    .state_read_enable   (decimator_state_read),
    .state_read_address  (decimator_state_read_address),
    .state_read_data     (decimator_state_read_data),
    .out_i               (filtered_i),
    .out_q               (filtered_q),
    .out_valid           (filtered_valid),
    .clip                (filter_clip)
  );

  // ==========================================================================
  // Interpolating filter
  // ==========================================================================
  logic        interpolator_state_write;
  logic  [7:0] interpolator_state_write_address;
  logic [31:0] interpolator_state_write_data;
  logic        interpolator_state_read;
  logic  [7:0] interpolator_state_read_address;
  logic [31:0] interpolator_state_read_data;
  logic signed [15:0] shaped_i;
  logic signed [15:0] shaped_q;
  logic               shaped_valid;
  logic               shaping_clip;

  sram_2p_256x32 u_int_state (
    .clk           (core_clk),
    .write_enable  (interpolator_state_write),
    .write_address (interpolator_state_write_address),
    .write_data    (interpolator_state_write_data),
    .read_enable   (interpolator_state_read),
    .read_address  (interpolator_state_read_address),
    .read_data     (interpolator_state_read_data)
  );

  fir_interpolator #(
    .TAP_DELAY (TAP_DELAY)
  ) u_fir_interpolator (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .run                 (interpolator_run),
    .rate                (rate),
    .in_i                (filtered_i),
    .in_q                (filtered_q),
    .in_valid            (filtered_valid),
    .tap                 (coef_word[31:16]),
    .state_write_enable  (interpolator_state_write),
    .state_write_address (interpolator_state_write_address),
    .state_write_data    (interpolator_state_write_data),
    .state_read_enable   (interpolator_state_read),
    .state_read_address  (interpolator_state_read_address),
    .state_read_data     (interpolator_state_read_data),
    .out_i               (shaped_i),
    .out_q               (shaped_q),
    .out_valid           (shaped_valid),
    .clip                (shaping_clip)
  );

  // ==========================================================================
  // CIC interpolator
  // ==========================================================================
  logic signed [15:0] upsampled_i;
  logic signed [15:0] upsampled_q;
  logic               interpolator_clip;

  cic_interpolator #(
    .ORDER (CIC_ORDER)
  ) u_cic_interpolator (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .run      (interpolator_run),
    .rate     (rate),
    .in_i     (shaped_i),
    .in_q     (shaped_q),
    .in_valid (shaped_valid),
    .out_i    (upsampled_i),
    .out_q    (upsampled_q),
    .clip     (interpolator_clip)
  );

  // ==========================================================================
  // Up mixer and output
  // ==========================================================================
  logic signed [14:0] up_cosine;
  logic signed [14:0] up_sine;
  logic               up_clip;

  nco u_up_nco (
    .clk     (core_clk),
    .advance (up_run),
    .step    (up_freq),
    .cosine  (up_cosine),
    .sine    (up_sine)
  );

  // the output register stays zero until the first samples of the run
  complex_mixer #(
    .INPUT_WIDTH (16),
    .SHIFT       (13),
    .UP          (1'b1)
  ) u_up_mixer (
    .clk    (core_clk),
    .clear  (!up_run),
    .in_i   (upsampled_i),
    .in_q   (upsampled_q),
    .cosine (up_cosine),
    .sine   (up_sine),
    .out_i  (out_i),
    .out_q  (out_q),
    .clip   (up_clip)
  );

  // ==========================================================================
  // Clip status
  // ==========================================================================
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_clip <= 1'b0;
    end else begin
      stat_clip <= running && (down_clip || decimator_clip || filter_clip || shaping_clip
                               || interpolator_clip || up_clip);
    end
  end

endmodule
