// ==========================================================================
// register_file.sv: core-domain registers, status and write checks
// ==========================================================================

module register_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             access,
  input  logic             write,
  input  logic [10:0]      address,
  input  logic [31:0]      wdata,
  output logic [31:0]      rdata,
  output logic             reject,
  input  logic [3:0]       lane_up,
  input  logic [3:0]       lane_busy,
  input  logic [3:0]       unfit_set,
  input  logic [3:0]       slip_set,
  input  logic [3:0]       slot_running,
  input  logic [3:0]       slot_clip,
  output logic [3:0]       lane_enable,
  output logic [3:0]       window,
  output logic             realign,
  output logic [15:0]      frame_len,
  output logic [2:0]       dac_shift,
  output logic [3:0]       slot_enable,
  output logic [3:0][1:0]  slot_lane,
  output logic [3:0][4:0]  slot_rate,
  output logic [3:0][31:0] down_freq,
  output logic [3:0][31:0] up_freq
);

  localparam logic [31:0] BLOCK_ID = 32'h0DC5_0001;

  // register offsets, in words
  localparam logic [2:0] TOP_ID          = 3'd0;
  localparam logic [2:0] TOP_LANE_CTRL   = 3'd1;
  localparam logic [2:0] TOP_LANE_STATUS = 3'd2;
  localparam logic [2:0] TOP_FRAME_LEN   = 3'd3;
  localparam logic [2:0] TOP_DAC_CTRL    = 3'd4;
  localparam logic [2:0] SLOT_CTRL       = 3'd0;
  localparam logic [2:0] SLOT_RATE       = 3'd1;
  localparam logic [2:0] SLOT_DOWN_FREQ  = 3'd2;
  localparam logic [2:0] SLOT_UP_FREQ    = 3'd3;
  localparam logic [2:0] SLOT_STATUS     = 3'd4;

  logic        top_space;
  logic        slot_space;
  logic        coef_space;
  logic [2:0]  offset;
  logic [1:0]  slot_index;
  logic        rate_bad;
  logic        write_ok;

  logic        lane_ctrl_write;
  logic        lane_status_write;
  logic        frame_len_write;
  logic        dac_ctrl_write;
  logic [3:0]  slot_ctrl_write;
  logic [3:0]  slot_rate_write;
  logic [3:0]  down_freq_write;
  logic [3:0]  up_freq_write;
  logic [3:0]  slot_status_write;

  logic [3:0]  lane_enable_q;
  logic [3:0]  window_q;
  logic        realign_q;
  logic [3:0]  unfit_q;
  logic [3:0]  slip_q;
  logic        frame_len_load;
  logic        frame_len_clk;
  logic [15:0] frame_len_q;
  logic [2:0]  dac_shift_q;
  logic [3:0]  clip_flag;

  // ==========================================================================
  // Decode and checks
  // ==========================================================================

  assign top_space  = address[10:3] == 8'h00;
  assign slot_space = address[10:5] == 6'b000010;
  assign coef_space = address[10];
  assign offset     = address[2:0];
  assign slot_index = coef_space ? address[9:8] : address[4:3];

  // errors that need the enables or the written value
  assign rate_bad = (wdata[4:0] < 5'd2) || (wdata[4:0] > 5'd16);

  assign reject = (slot_space && (offset == SLOT_RATE) && write && (slot_enable[slot_index] || rate_bad))
               || (top_space && (offset == TOP_FRAME_LEN) && write && (wdata[15:0] < 16'd16))
               || (coef_space && slot_enable[slot_index]);

  assign write_ok = access && write && !reject;

  assign lane_ctrl_write   = write_ok && top_space && (offset == TOP_LANE_CTRL);
  assign lane_status_write = write_ok && top_space && (offset == TOP_LANE_STATUS);
  assign frame_len_write   = write_ok && top_space && (offset == TOP_FRAME_LEN);
  assign dac_ctrl_write    = write_ok && top_space && (offset == TOP_DAC_CTRL);

  // ==========================================================================
  // Lane and DAC registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= '0;
      window_q      <= 4'd4;
      realign_q     <= 1'b0;
      unfit_q       <= '0;
      slip_q        <= '0;
      dac_shift_q   <= 3'd2;
    end else begin
      if (lane_ctrl_write) begin
        lane_enable_q <= wdata[3:0];
        window_q      <= wdata[7:4];
      end
      realign_q <= lane_ctrl_write && wdata[8];

      // a flag set in the cycle of its clear stays set
      unfit_q <= (unfit_q & ~({4{lane_status_write}} & wdata[11:8])) | unfit_set;
      slip_q  <= (slip_q & ~({4{lane_status_write}} & wdata[15:12])) | slip_set;

      if (dac_ctrl_write) begin
        dac_shift_q <= wdata[2:0];
      end
    end
  end

  // Gated registers also clock while in reset, so that a simulation that
  // starts in reset, and so sees no reset edge, still loads the reset value.
  assign frame_len_load = frame_len_write || !rst_n;

  clock_gate u_frame_len_gate (
    .clk         (clk),
    .enable      (frame_len_load),
    .test_enable (test_enable),
    .gated_clk   (frame_len_clk)
  );

  always_ff @(posedge frame_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_q <= 16'h0400;
    end else begin
      frame_len_q <= wdata[15:0];
    end
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        enable_q;
    logic        clip_q;
    logic [1:0]  lane_q;
    logic [4:0]  rate_q;
    logic        down_freq_load;
    logic        up_freq_load;
    logic        down_freq_clk;
    logic        up_freq_clk;
    logic [31:0] down_freq_q;
    logic [31:0] up_freq_q;

    assign slot_ctrl_write[s]   = write_ok && slot_space && (address[4:3] == 2'(s)) && (offset == SLOT_CTRL);
    assign slot_rate_write[s]   = write_ok && slot_space && (address[4:3] == 2'(s)) && (offset == SLOT_RATE);
    assign down_freq_write[s]   = write_ok && slot_space && (address[4:3] == 2'(s)) && (offset == SLOT_DOWN_FREQ);
    assign up_freq_write[s]     = write_ok && slot_space && (address[4:3] == 2'(s)) && (offset == SLOT_UP_FREQ);
    assign slot_status_write[s] = write_ok && slot_space && (address[4:3] == 2'(s)) && (offset == SLOT_STATUS);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        lane_q   <= '0;
        rate_q   <= 5'd2;
        clip_q   <= 1'b0;
      end else begin
        if (slot_ctrl_write[s]) begin
          enable_q <= wdata[0];
          lane_q   <= wdata[5:4];
        end
        if (slot_rate_write[s]) begin
          rate_q <= wdata[4:0];
        end
        clip_q <= (clip_q && !(slot_status_write[s] && wdata[1])) || slot_clip[s];
      end
    end

    // phase steps, clocked only when written or in reset
    assign down_freq_load = down_freq_write[s] || !rst_n;
    assign up_freq_load   = up_freq_write[s] || !rst_n;

    clock_gate u_down_freq_gate (
      .clk         (clk),
      .enable      (down_freq_load),
      .test_enable (test_enable),
      .gated_clk   (down_freq_clk)
    );

    clock_gate u_up_freq_gate (
      .clk         (clk),
      .enable      (up_freq_load),
      .test_enable (test_enable),
      .gated_clk   (up_freq_clk)
    );

    always_ff @(posedge down_freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        down_freq_q <= '0;
      end else begin
        down_freq_q <= wdata;
      end
    end

    always_ff @(posedge up_freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        up_freq_q <= '0;
      end else begin
        up_freq_q <= wdata;
      end
    end

    assign clip_flag[s]   = clip_q;
    assign slot_enable[s] = enable_q;
    assign slot_lane[s]   = lane_q;
    assign slot_rate[s]   = rate_q;
    assign down_freq[s]   = down_freq_q;
    assign up_freq[s]     = up_freq_q;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    rdata = '0;
    if (top_space) begin
      case (offset)
        TOP_ID:          rdata = BLOCK_ID;
        TOP_LANE_CTRL:   rdata = {24'h0, window_q, lane_enable_q};
        TOP_LANE_STATUS: rdata = {16'h0, slip_q, unfit_q, lane_busy, lane_up};
        TOP_FRAME_LEN:   rdata = {16'h0, frame_len_q};
        TOP_DAC_CTRL:    rdata = {29'h0, dac_shift_q};
        default:         rdata = '0;
      endcase
    end else if (slot_space) begin
      case (offset)
        SLOT_CTRL:      rdata = {26'h0, slot_lane[slot_index], 3'b000, slot_enable[slot_index]};
        SLOT_RATE:      rdata = {27'h0, slot_rate[slot_index]};
        SLOT_DOWN_FREQ: rdata = down_freq[slot_index];
        SLOT_UP_FREQ:   rdata = up_freq[slot_index];
        SLOT_STATUS:    rdata = {30'h0, clip_flag[slot_index], slot_running[slot_index]};
        default:        rdata = '0;
      endcase
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign lane_enable = lane_enable_q;
  assign window      = window_q;
  assign realign     = realign_q;
  assign frame_len   = frame_len_q;
  assign dac_shift   = dac_shift_q;

endmodule
