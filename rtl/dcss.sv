// ==========================================================================
// dcss.sv: Rocroi-DCSS top level
// ==========================================================================

module dcss (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [11:0] lane0_i,
  input  logic [11:0] lane0_q,
  input  logic        lane0_frame,
  input  logic        lane0_valid,
  input  logic [11:0] lane1_i,
  input  logic [11:0] lane1_q,
  input  logic        lane1_frame,
  input  logic        lane1_valid,
  input  logic [11:0] lane2_i,
  input  logic [11:0] lane2_q,
  input  logic        lane2_frame,
  input  logic        lane2_valid,
  input  logic [11:0] lane3_i,
  input  logic [11:0] lane3_q,
  input  logic        lane3_frame,
  input  logic        lane3_valid,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic [13:0] dac_i,
  output logic [13:0] dac_q,
  output logic        dac_valid,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  // clocks and resets
  logic [3:0]              lane_clk;
  logic                    bus_clk;
  logic                    core_rst_n_sync;
  logic [3:0]              lane_rst_n_sync;
  logic [3:0]              lane_core_rst_n;
  logic [3:0]              lane_core_rst_n_sync;

  // lane buffers and alignment
  logic [3:0][15:0][24:0]  entries;
  logic [3:0][15:0]        entry_frame;
  logic [3:0][4:0]         write_gray;
  logic [3:0][3:0]         read_address;
  logic [3:0]              lane_up;
  logic [3:0]              lane_busy;
  logic [3:0]              unfit_set;
  logic [3:0]              slip_set;
  logic [3:0][24:0]        select_word;

  // register settings
  logic [3:0]              lane_enable;
  logic [3:0]              window;
  logic                    realign;
  logic [15:0]             frame_len;
  logic [2:0]              dac_shift;
  logic [3:0]              slot_enable;
  logic [3:0][1:0]         slot_lane;
  logic [3:0][4:0]         slot_rate;
  logic [3:0][31:0]        down_freq;
  logic [3:0][31:0]        up_freq;
  logic [3:0]              coef_req;
  logic                    coef_write;
  logic [7:0]              coef_addr;
  logic [31:0]             coef_wdata;
  logic [3:0]              coef_ack;
  logic [3:0][31:0]        coef_rdata;

  // slot outputs
  logic [3:0][15:0]        slot_i;
  logic [3:0][15:0]        slot_q;
  logic [3:0]              slot_running;
  logic [3:0]              slot_clip;

  // ==========================================================================
  // Test clock multiplexers
  // ==========================================================================

  clock_mux u_lane0_clock_mux (
    .functional_clk (lane0_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (lane_clk[0])
  );

  clock_mux u_lane1_clock_mux (
    .functional_clk (lane1_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (lane_clk[1])
  );

  clock_mux u_lane2_clock_mux (
    .functional_clk (lane2_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (lane_clk[2])
  );

  clock_mux u_lane3_clock_mux (
    .functional_clk (lane3_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (lane_clk[3])
  );

  clock_mux u_hclk_clock_mux (
    .functional_clk (hclk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk            (bus_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n_sync)
  );

  // the core side of a lane is also held while the core is in reset
  assign lane_core_rst_n[0] = lane0_rst_n && core_rst_n;
  assign lane_core_rst_n[1] = lane1_rst_n && core_rst_n;
  assign lane_core_rst_n[2] = lane2_rst_n && core_rst_n;
  assign lane_core_rst_n[3] = lane3_rst_n && core_rst_n;

  reset_sync u_lane0_reset_sync (
    .clk         (lane_clk[0]),
    .async_rst_n (lane0_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_rst_n_sync[0])
  );

  reset_sync u_lane0_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (lane_core_rst_n[0]),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_core_rst_n_sync[0])
  );

  reset_sync u_lane1_reset_sync (
    .clk         (lane_clk[1]),
    .async_rst_n (lane1_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_rst_n_sync[1])
  );

  reset_sync u_lane1_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (lane_core_rst_n[1]),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_core_rst_n_sync[1])
  );

  reset_sync u_lane2_reset_sync (
    .clk         (lane_clk[2]),
    .async_rst_n (lane2_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_rst_n_sync[2])
  );

  reset_sync u_lane2_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (lane_core_rst_n[2]),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_core_rst_n_sync[2])
  );

  reset_sync u_lane3_reset_sync (
    .clk         (lane_clk[3]),
    .async_rst_n (lane3_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_rst_n_sync[3])
  );

  reset_sync u_lane3_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (lane_core_rst_n[3]),
    .test_mode   (test_mode),
    .sync_rst_n  (lane_core_rst_n_sync[3])
  );

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  lane_buffer u_lane_buffer0 (
    .clk         (lane_clk[0]),
    .rst_n       (lane_rst_n_sync[0]),
    .test_enable (scan_en),
    .lane_i      (lane0_i),
    .lane_q      (lane0_q),
    .lane_frame  (lane0_frame),
    .lane_valid  (lane0_valid),
    .entries     (entries[0]),
    .write_gray  (write_gray[0])
  );

  lane_buffer u_lane_buffer1 (
    .clk         (lane_clk[1]),
    .rst_n       (lane_rst_n_sync[1]),
    .test_enable (scan_en),
    .lane_i      (lane1_i),
    .lane_q      (lane1_q),
    .lane_frame  (lane1_frame),
    .lane_valid  (lane1_valid),
    .entries     (entries[1]),
    .write_gray  (write_gray[1])
  );

  lane_buffer u_lane_buffer2 (
    .clk         (lane_clk[2]),
    .rst_n       (lane_rst_n_sync[2]),
    .test_enable (scan_en),
    .lane_i      (lane2_i),
    .lane_q      (lane2_q),
    .lane_frame  (lane2_frame),
    .lane_valid  (lane2_valid),
    .entries     (entries[2]),
    .write_gray  (write_gray[2])
  );

  lane_buffer u_lane_buffer3 (
    .clk         (lane_clk[3]),
    .rst_n       (lane_rst_n_sync[3]),
    .test_enable (scan_en),
    .lane_i      (lane3_i),
    .lane_q      (lane3_q),
    .lane_frame  (lane3_frame),
    .lane_valid  (lane3_valid),
    .entries     (entries[3]),
    .write_gray  (write_gray[3])
  );

  for (genvar n = 0; n < 4; n++) begin : g_frame
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assign entry_frame[n][e] = entries[n][e][24];
    end
  end

  // ==========================================================================
  // Alignment and input crossbar
  // ==========================================================================

  lane_aligner u_lane_aligner (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .lane_rst_n   (lane_core_rst_n_sync),
    .write_gray   (write_gray),
    .entry_frame  (entry_frame),
    .lane_enable  (lane_enable),
    .window       (window),
    .realign      (realign),
    .frame_len    (frame_len),
    .read_address (read_address),
    .lane_up      (lane_up),
    .lane_busy    (lane_busy),
    .unfit_set    (unfit_set),
    .slip_set     (slip_set)
  );

  input_crossbar u_input_crossbar (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .entries      (entries),
    .read_address (read_address),
    .lane_up      (lane_up),
    .slot_lane    (slot_lane),
    .select_word  (select_word)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  ahb_registers u_ahb_registers (
    .hclk         (bus_clk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_enable  (scan_en),
    .lane_up      (lane_up),
    .lane_busy    (lane_busy),
    .unfit_set    (unfit_set),
    .slip_set     (slip_set),
    .slot_running (slot_running),
    .slot_clip    (slot_clip),
    .lane_enable  (lane_enable),
    .window       (window),
    .realign      (realign),
    .frame_len    (frame_len),
    .dac_shift    (dac_shift),
    .slot_enable  (slot_enable),
    .slot_lane    (slot_lane),
    .slot_rate    (slot_rate),
    .down_freq    (down_freq),
    .up_freq      (up_freq),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata)
  );

  // ==========================================================================
  // User slots
  // ==========================================================================

  slot u_slot0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .in_i          (select_word[0][23:12]),
    .in_q          (select_word[0][11:0]),
    .in_frame      (select_word[0][24]),
    .out_i         (slot_i[0]),
    .out_q         (slot_q[0]),
    .cfg_enable    (slot_enable[0]),
    .cfg_rate      (slot_rate[0]),
    .cfg_down_freq (down_freq[0]),
    .cfg_up_freq   (up_freq[0]),
    .coef_req      (coef_req[0]),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack[0]),
    .coef_rdata    (coef_rdata[0]),
    .stat_running  (slot_running[0]),
    .stat_clip     (slot_clip[0])
  );

  slot u_slot1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .in_i          (select_word[1][23:12]),
    .in_q          (select_word[1][11:0]),
    .in_frame      (select_word[1][24]),
    .out_i         (slot_i[1]),
    .out_q         (slot_q[1]),
    .cfg_enable    (slot_enable[1]),
    .cfg_rate      (slot_rate[1]),
    .cfg_down_freq (down_freq[1]),
    .cfg_up_freq   (up_freq[1]),
    .coef_req      (coef_req[1]),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack[1]),
    .coef_rdata    (coef_rdata[1]),
    .stat_running  (slot_running[1]),
    .stat_clip     (slot_clip[1])
  );

  slot u_slot2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .in_i          (select_word[2][23:12]),
    .in_q          (select_word[2][11:0]),
    .in_frame      (select_word[2][24]),
    .out_i         (slot_i[2]),
    .out_q         (slot_q[2]),
    .cfg_enable    (slot_enable[2]),
    .cfg_rate      (slot_rate[2]),
    .cfg_down_freq (down_freq[2]),
    .cfg_up_freq   (up_freq[2]),
    .coef_req      (coef_req[2]),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack[2]),
    .coef_rdata    (coef_rdata[2]),
    .stat_running  (slot_running[2]),
    .stat_clip     (slot_clip[2])
  );

  slot u_slot3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .in_i          (select_word[3][23:12]),
    .in_q          (select_word[3][11:0]),
    .in_frame      (select_word[3][24]),
    .out_i         (slot_i[3]),
    .out_q         (slot_q[3]),
    .cfg_enable    (slot_enable[3]),
    .cfg_rate      (slot_rate[3]),
    .cfg_down_freq (down_freq[3]),
    .cfg_up_freq   (up_freq[3]),
    .coef_req      (coef_req[3]),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack[3]),
    .coef_rdata    (coef_rdata[3]),
    .stat_running  (slot_running[3]),
    .stat_clip     (slot_clip[3])
  );

  // ==========================================================================
  // Stacking adder
  // ==========================================================================

  stack_adder u_stack_adder (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .slot_i       (slot_i),
    .slot_q       (slot_q),
    .slot_running (slot_running),
    .shift        (dac_shift),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .dac_valid    (dac_valid)
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================

  // chains 16 to 23 are stitched in the layout
  assign scan_out[23:16] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan_in;
  assign unused_scan_in = ^scan_in[23:16];
  // verilator lint_on UNUSEDSIGNAL

endmodule
