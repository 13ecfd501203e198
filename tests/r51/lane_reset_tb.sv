// ==========================================================================
// lane_reset_tb.sv: lane 3 reset with reset-tree skew in the aligner
// ==========================================================================
`timescale 1ps/1ps

`ifndef ALIGNER
`define ALIGNER dut.u_lane_aligner
`endif
`define LANE2 `ALIGNER.g_lane[2]
`define LANE3 `ALIGNER.g_lane[3]

module lane_reset_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint HCLK_PS      = 20000;
  localparam longint DRIVE_PS     = 1500;
  localparam int     FRAME        = 16;
  localparam int     HOLD_MIN     = 4;       // core cycles lane 3 is held in reset, 4 to 7
  localparam int     JOIN_LIMIT   = 1500;    // core cycles for a lane to come up
  localparam int     SETTLE       = 2 * FRAME;
  localparam int     PRINT_LIMIT  = 40;

  localparam int     LANE_DELAY [4] = '{3, 5, 1, 0};    // words behind the front-end die

  // Aligner states, in the order of the release 5.0 encoding
  localparam logic [2:0] S_OFF    = 3'd0;
  localparam logic [2:0] S_SEARCH = 3'd4;
  localparam logic [2:0] S_HOLD   = 3'd5;

  localparam logic [15:0] LANE_CTRL   = 16'h0004;
  localparam logic [15:0] LANE_STATUS = 16'h0008;
  localparam logic [15:0] FRAME_LEN   = 16'h000C;
  localparam logic [15:0] DAC_CTRL    = 16'h0010;
  localparam logic [15:0] SLOT_CTRL   = 16'h0100;
  localparam logic [15:0] SLOT_RATE   = 16'h0104;
  localparam logic [15:0] DOWN_FREQ   = 16'h0108;
  localparam logic [15:0] UP_FREQ     = 16'h010C;
  localparam logic [15:0] SLOT_STATUS = 16'h0110;
  localparam logic [15:0] COEF        = 16'h1000;

  // ENABLE = 1111, WINDOW = 0, AUTO_REALIGN = 1
  localparam logic [31:0] LANES_ON    = 32'h0000_020F;
  localparam logic [31:0] REALIGN     = 32'h0000_030F;
  localparam logic [31:0] ALL_UP      = 32'h0000_000F;
  localparam logic [31:0] FLAGS       = 32'h0000_FF00;

  // skew models of the lane 3 reset tree
  localparam int MODEL_NONE    = 0;
  localparam int MODEL_STATE   = 1;    // state and pointer synchronizer late
  localparam int MODEL_POINTER = 2;    // read pointer and pointer synchronizer late
  localparam int MODEL_EDGE    = 3;    // whole aligner reset one core edge late
  localparam int MODELS        = 4;

  localparam string MODEL_NAMES [MODELS] = '{"no skew", "state late", "pointer late", "one edge late"};

  longint core_ps = 7500;
  int     points  = 64;
  string  part    = "all";

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        core_clk    = 1'b0;
  logic        hclk        = 1'b0;
  logic [3:0]  lane_clk    = '0;
  logic        core_rst_n  = 1'b1;
  logic        hresetn     = 1'b1;
  logic [3:0]  lane_rst_n  = 4'hF;

  logic [3:0][11:0] lane_i;
  logic [3:0][11:0] lane_q;
  logic [3:0]       lane_frame;
  logic [3:0]       lane_valid;

  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  wire  [13:0] dac_i;
  wire  [13:0] dac_q;
  wire         dac_valid;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [23:0] scan_in   = '0;
  wire  [23:0] scan_out;

  // the only subordinate on the bus
  assign hready = hreadyout;

  dcss dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_i     (lane_i[0]),
    .lane0_q     (lane_q[0]),
    .lane0_frame (lane_frame[0]),
    .lane0_valid (lane_valid[0]),
    .lane1_i     (lane_i[1]),
    .lane1_q     (lane_q[1]),
    .lane1_frame (lane_frame[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_i     (lane_i[2]),
    .lane2_q     (lane_q[2]),
    .lane2_frame (lane_frame[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_i     (lane_i[3]),
    .lane3_q     (lane_q[3]),
    .lane3_frame (lane_frame[3]),
    .lane3_valid (lane_valid[3]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_valid   (dac_valid),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  int cycle = 0;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("points=%d", points));
    void'($value$plusargs("part=%s", part));
    forever begin
      #(core_ps / 2) core_clk = 1'b1;
      cycle++;
      #(core_ps - core_ps / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #5000;
    forever #(HCLK_PS / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Lane words
  // ==========================================================================
  // Word k of every lane leaves the front-end die together; lane n's port
  // sees it LANE_DELAY[n] lane cycles later. I holds the lane and the low
  // ten bits of k, Q its complement.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int edges = 0;

    initial begin
      lane_i[lane]     = '0;
      lane_q[lane]     = '0;
      lane_frame[lane] = 1'b0;
      lane_valid[lane] = 1'b0;
      #(1100 + 1700 * lane);
      forever begin
        #(core_ps / 2) lane_clk[lane] = 1'b1;
        #(core_ps - core_ps / 2) lane_clk[lane] = 1'b0;
      end
    end

    always @(posedge lane_clk[lane]) begin
      int          index;
      logic [11:0] word_i;

      index  = edges - LANE_DELAY[lane];
      word_i = {2'(lane), 10'(index)};
      #(DRIVE_PS);
      lane_i[lane]     <= word_i;
      lane_q[lane]     <= ~word_i;
      lane_frame[lane] <= (index & (FRAME - 1)) == 0;
      lane_valid[lane] <= 1'b1;
      edges++;
    end
  end

  // ==========================================================================
  // Slot pins and aligner ports
  // ==========================================================================
  wire [3:0][24:0] slot_word;
  wire [3:0]       aligner_up      = `ALIGNER.lane_up;
  wire [3:0][3:0]  aligner_address = `ALIGNER.read_address;
  wire [3:0]       aligner_slip    = `ALIGNER.slip_set;
  wire [3:0]       aligner_unfit   = `ALIGNER.unfit_set;

  assign slot_word[0] = {dut.u_slot0.in_frame, dut.u_slot0.in_i, dut.u_slot0.in_q};
  assign slot_word[1] = {dut.u_slot1.in_frame, dut.u_slot1.in_i, dut.u_slot1.in_q};
  assign slot_word[2] = {dut.u_slot2.in_frame, dut.u_slot2.in_i, dut.u_slot2.in_q};
  assign slot_word[3] = {dut.u_slot3.in_frame, dut.u_slot3.in_i, dut.u_slot3.in_q};

  // ==========================================================================
  // Word monitor
  // ==========================================================================
  // Slot s reads lane s. A watched lane must deliver word k = cycle + offset
  // in every cycle, with the offset taken at the first alignment, so a gap,
  // a repeat, a misaligned lane or another latency all show. A lane that
  // rejoins is taken back in watch on its first word after it was seen
  // down, and that word must already be the expected one.
  bit [3:0]        watch            = '0;
  bit [3:0]        rejoin           = '0;
  bit [3:0]        seen_down        = '0;
  bit [3:0]        watched_q        = '0;
  logic [3:0][3:0] address_q;
  bit              offset_set       = 1'b0;
  int              offset           = 0;
  int              monitor_errors   = 0;
  int              printed          = 0;
  int              admitted [4]     = '{-1, -1, -1, -1};
  int              lane3_slip_edges = 0;
  int              lane3_slip_first = -1;

  task automatic monitor_fail(input string message);
    monitor_errors++;
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("LANE_RESET FAIL: cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic string word_text(input logic [24:0] word);
    return $sformatf("frame %b I %h Q %h", word[24], word[23:12], word[11:0]);
  endfunction

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [24:0] word;
      logic [11:0] word_i;
      logic [11:0] word_q;
      int          index;
      int          expected;
      bit          formed;

      word     = slot_word[n];
      word_i   = word[23:12];
      word_q   = word[11:0];
      index    = int'(word_i[9:0]);
      expected = (cycle + offset) & 1023;
      formed   = (word_i[11:10] == 2'(n)) && (word_q == ~word_i) && (word[24] == ((index & (FRAME - 1)) == 0));

      if (rejoin[n]) begin
        if (word == '0) begin
          seen_down[n] = 1'b1;
        end else if (seen_down[n]) begin
          if (!offset_set) begin
            offset     = (index - cycle) & 1023;
            offset_set = 1'b1;
            expected   = index;
          end
          if (!formed || index != expected) begin
            monitor_fail($sformatf("slot %0d: lane %0d comes up with %s, word %0d, expected word %0d",
                                   n, n, word_text(word), index, expected));
          end
          watch[n]     = 1'b1;
          rejoin[n]    = 1'b0;
          seen_down[n] = 1'b0;
          admitted[n]  = cycle;
        end
      end else if (watch[n]) begin
        if (!formed || index != expected) begin
          monitor_fail($sformatf("slot %0d: lane %0d gives %s, word %0d, expected word %0d",
                                 n, n, word_text(word), index, expected));
        end
        if (aligner_up[n] !== 1'b1) begin
          monitor_fail($sformatf("lane %0d is no longer up", n));
        end
        if (watched_q[n] && aligner_address[n] !== 4'(address_q[n] + 4'd1)) begin
          monitor_fail($sformatf("lane %0d read address %0d after %0d", n, aligner_address[n], address_q[n]));
        end
        if (aligner_slip[n] !== 1'b0 || aligner_unfit[n] !== 1'b0) begin
          monitor_fail($sformatf("lane %0d sets SLIP %b UNFIT %b", n, aligner_slip[n], aligner_unfit[n]));
        end
      end

      watched_q[n] = watch[n] && !rejoin[n];
      address_q[n] = aligner_address[n];
    end
  end

  // the aligner's own SLIP term of lane 3 as the edge samples it, for the
  // report only: a mend may mask it after the aligner
  always @(posedge core_clk) begin
    if (aligner_slip[3] === 1'b1) begin
      lane3_slip_edges++;
      if (lane3_slip_first < 0) lane3_slip_first = cycle;
    end
  end

  // ==========================================================================
  // Reset-tree skew on the aligner's lane 3 reset
  // ==========================================================================
  // Whenever the aligner's lane 3 reset falls, the late flops keep their
  // value for skew_ps and then take their reset value, while the others
  // reset at once, as when the reset tree reaches them at different times.
  int         skew_model   = MODEL_NONE;
  int         skew_ps      = 0;
  int         late_resets  = 0;
  int         early_missed = 0;
  logic [2:0] held_state;
  logic [4:0] held_pointer;
  logic [4:0] held_gray_first;
  logic [4:0] held_gray_second;

  always @(negedge `ALIGNER.lane_rst_n[3]) begin
    if ((skew_model == MODEL_STATE || skew_model == MODEL_POINTER) && skew_ps > 0) begin
      late_resets++;
      held_state       = `LANE3.state_q;
      held_pointer     = `LANE3.read_pointer_q;
      held_gray_first  = `LANE3.u_gray_sync.stage1_q;
      held_gray_second = `LANE3.u_gray_sync.stage2_q;

      // freeze
      force `LANE3.u_gray_sync.stage1_q = held_gray_first;
      force `LANE3.u_gray_sync.stage2_q = held_gray_second;
      if (skew_model == MODEL_STATE) begin
        force `LANE3.state_q = type(`LANE3.state_q)'(held_state);
      end else begin
        force `LANE3.read_pointer_q = held_pointer;
      end

      // the early state flops must be reset already, else the model is void
      #1;
      if (skew_model == MODEL_POINTER && `LANE3.state_q !== S_OFF) early_missed++;
      #(skew_ps - 1);

      // late reset
      force `LANE3.u_gray_sync.stage1_q = 5'd0;
      force `LANE3.u_gray_sync.stage2_q = 5'd0;
      if (skew_model == MODEL_STATE) begin
        force `LANE3.state_q = type(`LANE3.state_q)'(S_OFF);
      end else begin
        force `LANE3.read_pointer_q = 5'd0;
      end
      #1;
      release `LANE3.u_gray_sync.stage1_q;
      release `LANE3.u_gray_sync.stage2_q;
      release `LANE3.state_q;
      release `LANE3.read_pointer_q;
    end
  end

  // ==========================================================================
  // Port to aligner delay of the lane 3 reset
  // ==========================================================================
  // Core edges from the lane3_rst_n fall to the aligner's lane 3 reset fall,
  // taken from the points without skew: 0 when the reset passes at once.
  int port_fall_cycle = -1;
  int reset_edges     = -1;

  always @(negedge `ALIGNER.lane_rst_n[3]) begin
    if (skew_model == MODEL_NONE && port_fall_cycle >= 0) begin
      if (reset_edges >= 0 && reset_edges != cycle - port_fall_cycle) begin
        $display("LANE_RESET: note: the lane 3 reset reaches the aligner %0d core edges after the port, before %0d",
                 cycle - port_fall_cycle, reset_edges);
      end
      if (cycle - port_fall_cycle > reset_edges) reset_edges = cycle - port_fall_cycle;
    end
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================
  task automatic abort(input string message);
    $error("%s", message);
    $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits = 0;

    // address phase
    @(posedge hclk);
    #(DRIVE_PS);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    do @(posedge hclk); while (hready !== 1'b1);
    #(DRIVE_PS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    // data phase
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 100) abort($sformatf("transfer to %h never completes", address));
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    response  = hresp;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        response;
    transfer(1'b1, address, data, ignored, response);
    if (response !== 1'b0) abort($sformatf("write of %h to %h ends with %b", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, '0, data, response);
    if (response !== 1'b0 || $isunknown(data)) begin
      abort($sformatf("read of %h gives %h with response %b", address, data, response));
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic wait_up(input logic [3:0] lanes, output int up_cycle);
    int waited = 0;
    while ((aligner_up & lanes) !== lanes) begin
      @(negedge core_clk);
      waited++;
      if (waited > JOIN_LIMIT) begin
        up_cycle = -1;
        return;
      end
    end
    up_cycle = cycle;
  endtask

  // first core edge after which the lane is in the state, -1 on time-out
  task automatic wait_state(input int n, input logic [2:0] state, input bit need_frame, output int at_cycle);
    logic [2:0] seen;
    logic       frame_seen;
    for (int waited = 0; waited < JOIN_LIMIT; waited++) begin
      @(posedge core_clk);
      #1;
      seen       = (n == 3) ? `LANE3.state_q : `LANE2.state_q;
      frame_seen = (n == 3) ? `LANE3.frame_q : `LANE2.frame_q;
      if (seen == state && (!need_frame || frame_seen)) begin
        at_cycle = cycle;
        return;
      end
    end
    at_cycle = -1;
  endtask

  // lane 3 reset falling offset_ps after the last core edge
  task automatic pulse_lane3(input longint offset_ps, input bit from_edge, input int hold, output int fall_cycle,
                             output int release_cycle);
    if (!from_edge) @(posedge core_clk);
    watch[3]     = 1'b0;
    rejoin[3]    = 1'b1;
    seen_down[3] = 1'b0;
    #(offset_ps - (from_edge ? 1 : 0));

    // As if the core-side reset synchronizer missed one edge, so that the
    // write side's clear of the Gray pointer runs ahead of the core reset.
    if (skew_model == MODEL_EDGE) begin
      if (reset_edges < 0 || reset_edges + 1 >= hold) abort("port to aligner delay of the lane 3 reset unknown");
      force `ALIGNER.lane_rst_n[3] = 1'b1;
      fork
        begin
          repeat (reset_edges + 1) @(posedge core_clk);
          #1;
          release `ALIGNER.lane_rst_n[3];
        end
      join_none
    end

    lane_rst_n[3]   = 1'b0;
    fall_cycle      = cycle;
    port_fall_cycle = cycle;
    repeat (hold) @(posedge core_clk);
    #(offset_ps);
    lane_rst_n[3] = 1'b1;
    release_cycle = cycle;
  endtask

  // clean start for the next point, or the bench stops
  task automatic recover();
    logic [31:0] status;
    int          up_cycle;

    skew_model = MODEL_NONE;
    watch      = '0;
    rejoin     = 4'hF;
    seen_down  = '0;
    write_register(LANE_CTRL, REALIGN);
    wait_up(4'hF, up_cycle);
    repeat (SETTLE) @(posedge core_clk);
    write_register(LANE_STATUS, FLAGS);
    read_register(LANE_STATUS, status);
    if (status !== ALL_UP || watch !== 4'hF) begin
      abort($sformatf("no clean restart: LANE_STATUS %h, watched lanes %b", status, watch));
    end
  endtask

  // final check of one point, through the register interface
  int point_failures [string];
  int point_counts   [string];

  task automatic finish_point(input string name, input string detail, input int errors_before,
                              input bit timed_out);
    logic [31:0] status;
    int          up_cycle;
    string       verdict;
    bit          failed;

    if (!point_counts.exists(name)) begin
      point_counts[name]   = 0;
      point_failures[name] = 0;
    end
    point_counts[name]++;

    wait_up(4'hF, up_cycle);
    repeat (SETTLE) @(posedge core_clk);
    read_register(LANE_STATUS, status);

    failed  = timed_out || up_cycle < 0 || status !== ALL_UP || watch !== 4'hF
           || monitor_errors != errors_before;
    verdict = failed ? "FAIL" : "pass";
    $display("LANE_RESET %s: %s %s, lanes back at cycles %0d %0d %0d %0d, LANE_STATUS %h at cycle %0d (SLIP %b UNFIT %b UP %b), slot word errors %0d: %s",
             verdict, name, detail, admitted[0], admitted[1], admitted[2], admitted[3], status, cycle,
             status[15:12], status[11:8], status[3:0], monitor_errors - errors_before, verdict);
    if (failed) begin
      point_failures[name]++;
      recover();
    end
  endtask

  // ==========================================================================
  // Points
  // ==========================================================================
  function automatic longint point_offset(input int k, input int count);
    return ((2 * longint'(k) + 1) * core_ps) / (2 * count);
  endfunction

  function automatic string model_text(input int model, input int skew);
    if (model == MODEL_STATE || model == MODEL_POINTER) return $sformatf("%s %0d ps", MODEL_NAMES[model], skew);
    return MODEL_NAMES[model];
  endfunction

  // lane 3 reset with all four lanes up
  task automatic sweep_point(input int model, input int skew, input int k);
    longint offset_ps;
    int     errors_before;
    int     fall_cycle;
    int     release_cycle;
    int     edges_before;
    string  name;

    name          = {"sweep, ", model_text(model, skew)};
    offset_ps     = point_offset(k, points);
    errors_before = monitor_errors;
    edges_before  = lane3_slip_edges;
    skew_model    = model;
    skew_ps       = skew;

    pulse_lane3(offset_ps, 1'b0, HOLD_MIN + k % 4, fall_cycle, release_cycle);

    finish_point(name, $sformatf("point %0d, fall %0d ps after edge %0d, release at cycle %0d, aligner SLIP[3] high at %0d edges",
                                 k, offset_ps, fall_cycle, release_cycle, lane3_slip_edges - edges_before),
                 errors_before, 1'b0);
  endtask

  // lane 3 reset while it waits in the group after a realign
  task automatic realign_point(input int model, input int skew, input int k, input bit in_hold);
    longint offset_ps;
    int     errors_before;
    int     trigger_cycle;
    int     fall_cycle;
    int     release_cycle;
    string  name;

    name          = $sformatf("realign, %s, lane 3 in %s", model_text(model, skew), in_hold ? "S_HOLD" : "S_SEARCH");
    offset_ps     = point_offset(k, points / 2);
    errors_before = monitor_errors;
    skew_model    = model;
    skew_ps       = skew;

    watch     = '0;
    rejoin    = 4'hF;
    seen_down = '0;
    write_register(LANE_CTRL, REALIGN);
    wait_state(3, in_hold ? S_HOLD : S_SEARCH, 1'b0, trigger_cycle);
    if (trigger_cycle < 0) begin
      finish_point(name, $sformatf("point %0d, lane 3 never waits in the group", k), errors_before, 1'b1);
      return;
    end
    pulse_lane3(offset_ps, 1'b1, HOLD_MIN + k % 4, fall_cycle, release_cycle);

    finish_point(name, $sformatf("point %0d, trigger at edge %0d, fall %0d ps after edge %0d, release at cycle %0d",
                                 k, trigger_cycle, offset_ps, fall_cycle, release_cycle), errors_before, 1'b0);
  endtask

  // lane 3 reset while lane 2 joins the running lanes
  task automatic join_point(input int model, input int skew, input int k, input bit in_hold);
    longint offset_ps;
    int     errors_before;
    int     trigger_cycle;
    int     fall_cycle;
    int     release_cycle;
    string  name;

    name          = $sformatf("join, %s, lane 2 %s", model_text(model, skew), in_hold ? "in S_HOLD" : "finding its marker");
    offset_ps     = point_offset(k, points / 2);
    errors_before = monitor_errors;
    skew_model    = model;
    skew_ps       = skew;

    // lane 2 reset without skew
    @(posedge core_clk);
    watch[2]     = 1'b0;
    rejoin[2]    = 1'b1;
    seen_down[2] = 1'b0;
    #(core_ps / 3);
    lane_rst_n[2] = 1'b0;
    repeat (HOLD_MIN) @(posedge core_clk);
    #(core_ps / 3);
    lane_rst_n[2] = 1'b1;

    wait_state(2, in_hold ? S_HOLD : S_SEARCH, !in_hold, trigger_cycle);
    if (trigger_cycle < 0) begin
      finish_point(name, $sformatf("point %0d, lane 2 never joins", k), errors_before, 1'b1);
      return;
    end
    pulse_lane3(offset_ps, 1'b1, HOLD_MIN + k % 4, fall_cycle, release_cycle);

    finish_point(name, $sformatf("point %0d, trigger at edge %0d, fall %0d ps after edge %0d, release at cycle %0d",
                                 k, trigger_cycle, offset_ps, fall_cycle, release_cycle), errors_before, 1'b0);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================
  localparam int SKEWS [2] = '{300, 600};

  initial begin
    logic [31:0] data;
    int          up_cycle;
    static int   failures       = 0;
    static int   sweep_failures = 0;

    // resets
    #1000;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = 4'h0;
    repeat (4) @(posedge hclk);
    #(DRIVE_PS);
    lane_rst_n = 4'hF;
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    #(DRIVE_PS);
    hresetn = 1'b1;
    repeat (12) @(posedge hclk);

    // slots on their own lanes, R = 2
    write_register(FRAME_LEN, FRAME);
    write_register(DAC_CTRL, 32'd2);
    for (int s = 0; s < 4; s++) begin
      logic [15:0] base;
      base = 16'(16'h0020 * s);
      write_register(SLOT_RATE + base, 32'd2);
      for (int word = 0; word < 4; word++) begin
        write_register(COEF + 16'(16'h0400 * s) + 16'(4 * word), {16'(16'h1000 >> word), 16'(16'h2000 >> word)});
      end
      write_register(DOWN_FREQ + base, 32'h0123_4567 + 32'(s));
      write_register(UP_FREQ + base, 32'h0765_4321 - 32'(s));
      write_register(SLOT_CTRL + base, {26'h0, 2'(s), 4'b0001});
    end

    // first alignment
    rejoin    = 4'hF;
    seen_down = 4'hF;
    write_register(LANE_CTRL, LANES_ON);
    wait_up(4'hF, up_cycle);
    if (up_cycle < 0) abort("lanes never come up");
    repeat (SETTLE) @(posedge core_clk);
    read_register(LANE_STATUS, data);
    $display("LANE_RESET: first alignment, all up at cycle %0d, word offset %0d, LANE_STATUS %h",
             up_cycle, offset, data);
    if (data !== ALL_UP || watch !== 4'hF) abort($sformatf("first alignment: LANE_STATUS %h", data));

    // lane 3 reset with all lanes up, first without skew
    for (int k = 0; k < ((part == "all" || part == "sweep") ? points : 1); k++) sweep_point(MODEL_NONE, 0, k);
    $display("LANE_RESET: the lane 3 reset reaches the aligner %0d core edges after the port", reset_edges);
    if (part == "all" || part == "sweep") begin
      for (int model = MODEL_STATE; model <= MODEL_POINTER; model++) begin
        foreach (SKEWS[j]) begin
          for (int k = 0; k < points; k++) sweep_point(model, SKEWS[j], k);
        end
      end
      for (int k = 0; k < points; k++) sweep_point(MODEL_EDGE, 0, k);
    end

    // lane 3 waiting in the group
    if (part == "all" || part == "realign") begin
      for (int model = MODEL_STATE; model <= MODEL_EDGE; model++) begin
        for (int k = 0; k < points / 2; k++) begin
          realign_point(model, SKEWS[0], k, 1'b0);
          realign_point(model, SKEWS[0], k, 1'b1);
        end
      end
    end

    // lane 2 joining
    if (part == "all" || part == "join") begin
      for (int model = MODEL_STATE; model <= MODEL_EDGE; model++) begin
        for (int k = 0; k < points / 2; k++) begin
          join_point(model, SKEWS[0], k, 1'b0);
          join_point(model, SKEWS[0], k, 1'b1);
        end
      end
    end

    // slots still running
    skew_model = MODEL_NONE;
    for (int s = 0; s < 4; s++) begin
      read_register(SLOT_STATUS + 16'(16'h0020 * s), data);
      $display("LANE_RESET %s: slot %0d SLOT_STATUS %h at cycle %0d", data[0] ? "pass" : "FAIL", s, data, cycle);
      if (data[0] !== 1'b1) failures++;
    end

    // summary
    $display("LANE_RESET: %0d late resets modelled, %0d with the early state flops not yet reset",
             late_resets, early_missed);
    $display("LANE_RESET: aligner SLIP[3] high at %0d core edges, first at edge %0d",
             lane3_slip_edges, lane3_slip_first);
    foreach (point_counts[name]) begin
      $display("LANE_RESET: %s: %0d of %0d points fail", name, point_failures[name], point_counts[name]);
      failures += point_failures[name];
      if (name.substr(0, 4) == "sweep") sweep_failures += point_failures[name];
    end
    $display("LANE_RESET: %0d sweep points fail, %0d failures in all", sweep_failures, failures);

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("lane reset with skew: %0d failures", failures);
      $display("BENCH FAIL %0d failures, %0d of them sweep points", failures, sweep_failures);
    end
    $finish;
  end

endmodule
