// ==========================================================================
// align_word_tb.sv: first lane word at the slots after alignment
// ==========================================================================
`timescale 1ps/1ps

module align_word_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint CORE_PS      = 6667;
  localparam longint CORE_HIGH_PS = CORE_PS / 2;
  localparam longint CORE_LOW_PS  = CORE_PS - CORE_HIGH_PS;
  localparam longint HCLK_PS      = 20000;
  localparam longint DRIVE_PS     = 1500;
  localparam int     FRAME        = 16;
  localparam int     RUN_FRAMES   = 4;       // frames checked after each event
  localparam int     UP_LIMIT     = 3000;    // core cycles for a lane to come up
  localparam int     JOIN_LANE    = 2;
  localparam int     JOIN_SLOT    = 1;
  localparam int     PRINT_LIMIT  = 20;

  localparam logic [15:0] ID          = 16'h0000;
  localparam logic [15:0] LANE_CTRL   = 16'h0004;
  localparam logic [15:0] LANE_STATUS = 16'h0008;
  localparam logic [15:0] FRAME_LEN   = 16'h000C;
  localparam logic [15:0] SLOT_CTRL   = 16'h0100;
  localparam logic [15:0] SLOT_RATE   = 16'h0104;
  localparam logic [15:0] COEF        = 16'h1000;

  // WINDOW 0, a 64-cycle window: the lane clocks do not wander here
  localparam logic [31:0] LANES_ON    = 32'h0000_000F;
  localparam logic [31:0] REALIGN     = 32'h0000_010F;

  // slot s reads lane SLOT_LANE[s]
  localparam int SLOT_LANE [4] = '{0, 2, 1, 3};

  // Lane clock phases after the core's rising edge, one set per group
  // alignment. The markers of lanes 1 to 3 arrive 2, 1 and 3 words after
  // lane 0's, so the lanes hold for different counts in the group.
  localparam longint PHASE_A [4] = '{1000, 2700, 4400, 6000};
  localparam longint PHASE_B [4] = '{4200,  600, 5600, 3000};
  localparam longint PHASE_C [4] = '{2300, 5200, 3100, 1500};
  localparam int     SKEW    [4] = '{0, 2, 1, 3};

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
  // The core clock rises at CORE_LOW_PS + k CORE_PS. Every lane clock has
  // the core's period exactly; a phase step stretches one low half.
  longint core_cycle    = 0;
  longint phase_step_ps [4] = '{0, 0, 0, 0};

  initial begin
    forever begin
      #(CORE_LOW_PS);
      core_clk = 1'b1;
      core_cycle++;
      #(CORE_HIGH_PS);
      core_clk = 1'b0;
    end
  end

  initial begin
    #5000;
    forever #(HCLK_PS / 2) hclk = ~hclk;
  end

  // ==========================================================================
  // Lane streams
  // ==========================================================================
  // Word k + offset of lane n carries I = its frame position + 1,
  // so that no real word is zero, and Q = {lane + 1, frame number}.
  int     lane_offset [4];
  int     port_sequence [4];
  bit     port_loaded [4] = '{0, 0, 0, 0};
  longint capture_ps [4][4096];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int count = 0;

    initial begin
      lane_offset[lane] = (FRAME - SKEW[lane]) % FRAME;
      lane_i[lane]      = '0;
      lane_q[lane]      = '0;
      lane_frame[lane]  = 1'b0;
      lane_valid[lane]  = 1'b0;

      #(CORE_LOW_PS + PHASE_A[lane]);
      forever begin
        longint stretch;
        lane_clk[lane] = 1'b1;
        #(CORE_HIGH_PS);
        lane_clk[lane]      = 1'b0;
        stretch             = phase_step_ps[lane];
        phase_step_ps[lane] = 0;
        #(CORE_LOW_PS + stretch);
      end
    end

    always @(posedge lane_clk[lane]) begin
      int word_index;

      // the buffer takes the word on the port at this edge
      if (port_loaded[lane]) capture_ps[lane][port_sequence[lane]] = $time;

      #(DRIVE_PS);
      word_index          = (count + lane_offset[lane]) % 4096;
      port_sequence[lane] = word_index;
      port_loaded[lane]   = 1'b1;
      lane_i[lane]       <= 12'(word_index % FRAME + 1);
      lane_q[lane]       <= {4'(lane + 1), 8'(word_index / FRAME)};
      lane_frame[lane]   <= (word_index % FRAME) == 0;
      lane_valid[lane]   <= 1'b1;
      count++;
    end
  end

  // ==========================================================================
  // Words at the slot input pins
  // ==========================================================================
  wire [24:0] slot_word [4];

  assign slot_word[0] = {dut.u_slot0.in_frame, dut.u_slot0.in_i, dut.u_slot0.in_q};
  assign slot_word[1] = {dut.u_slot1.in_frame, dut.u_slot1.in_i, dut.u_slot1.in_q};
  assign slot_word[2] = {dut.u_slot2.in_frame, dut.u_slot2.in_i, dut.u_slot2.in_q};
  assign slot_word[3] = {dut.u_slot3.in_frame, dut.u_slot3.in_i, dut.u_slot3.in_q};

  function automatic int word_position(input logic [24:0] word);
    return int'(word[23:12]) - 1;
  endfunction

  function automatic int word_sequence(input logic [24:0] word);
    return (int'(word[7:0]) * FRAME + word_position(word)) & 4095;
  endfunction

  // A word that no hold delays is read in the core cycle after its write
  // edge and reaches the select register at the second core edge after it
  // (the write pointer's two-stage synchronizer and a fill of 0 after
  // placement, specification section 5.3). Later cycles count as hold.
  function automatic int hold_cycles(input longint write_ps, input longint seen_ps);
    longint first_edge_ps;
    first_edge_ps = CORE_LOW_PS + ((write_ps - CORE_LOW_PS) / CORE_PS + 1) * CORE_PS;
    return int'((seen_ps - (first_edge_ps + CORE_PS + CORE_HIGH_PS)) / CORE_PS);
  endfunction

  function automatic logic [24:0] next_word(input logic [24:0] word);
    int word_index;
    word_index = (word_sequence(word) + 1) % 4096;
    return {word_index % FRAME == 0, 12'(word_index % FRAME + 1), word[11:8], 8'(word_index / FRAME)};
  endfunction

  // ==========================================================================
  // Checks at the slot pins
  // ==========================================================================
  // A slot under an event may see anything until its lane goes down; then
  // only zero words, and its first real word must be frame position 1.
  // Every slot outside an event must see each next word of its lane in
  // every cycle. Real words of all slots must show one frame position.
  bit          checking      = 1'b0;
  int          errors        = 0;
  int          printed       = 0;
  string       event_name    = "start";

  bit          watching      [4] = '{1, 1, 1, 1};
  bit          went_down     [4] = '{0, 0, 0, 0};
  bit          came_up       [4] = '{0, 0, 0, 0};
  longint      down_cycle    [4];
  longint      up_cycle      [4];
  int          up_position   [4];
  longint      up_latency_ps [4];
  int          up_hold       [4];
  bit          have_last     [4] = '{0, 0, 0, 0};
  logic [24:0] last_word     [4];

  task automatic error_line(input string text);
    errors++;
    if (printed < PRINT_LIMIT) begin
      $display("ALIGN ERROR: %s", text);
      printed++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      int common_position;
      common_position = -1;

      for (int s = 0; s < 4; s++) begin
        logic [24:0] word;
        int          lane;
        word = slot_word[s];
        lane = SLOT_LANE[s];

        if ($isunknown(word)) begin
          error_line($sformatf("cycle %0d: slot %0d input is unknown (%h)", core_cycle, s, word));
          have_last[s] = 1'b0;
        end else if (word == '0) begin
          if (watching[s] && !went_down[s]) begin
            went_down[s]  = 1'b1;
            down_cycle[s] = core_cycle;
          end else if (!watching[s] && have_last[s]) begin
            error_line($sformatf("cycle %0d: %s: slot %0d (lane %0d) has a zero word after position %0d while its lane is up",
                                 core_cycle, event_name, s, lane, word_position(last_word[s])));
          end
          have_last[s] = 1'b0;
        end else begin
          // word content
          if (word[11:8] != 4'(lane + 1) || word[23:12] == 12'd0 || word[23:12] > 12'(FRAME)
              || word[24] != (word[23:12] == 12'd1)) begin
            error_line($sformatf("cycle %0d: slot %0d has a word %h that lane %0d never sent", core_cycle, s, word, lane));
          end

          // one frame position across the slots
          if (common_position < 0) begin
            common_position = word_position(word);
          end else if (word_position(word) != common_position) begin
            error_line($sformatf("cycle %0d: %s: slot %0d (lane %0d) is at position %0d, an earlier slot at %0d",
                                 core_cycle, event_name, s, lane, word_position(word), common_position));
          end

          // first word after the lane was down
          if (watching[s] && went_down[s]) begin
            watching[s]      = 1'b0;
            came_up[s]       = 1'b1;
            up_cycle[s]      = core_cycle;
            up_position[s]   = word_position(word);
            up_latency_ps[s] = $time - capture_ps[lane][word_sequence(word)];
            up_hold[s]       = hold_cycles(capture_ps[lane][word_sequence(word)], $time);
          end else if (!watching[s] && have_last[s] && word != next_word(last_word[s])) begin
            error_line($sformatf("cycle %0d: %s: slot %0d (lane %0d) has position %0d frame %0d after position %0d frame %0d",
                                 core_cycle, event_name, s, lane, word_position(word), word[7:0],
                                 word_position(last_word[s]), last_word[s][7:0]));
          end
          have_last[s] = 1'b1;
          last_word[s] = word;
        end
      end
    end
  end

  // The crossbar reads a lane in reset as zero from the second core edge
  // after the reset falls at the latest (interface, section 8.3).
  always @(negedge lane_rst_n[JOIN_LANE]) begin
    repeat (2) @(posedge core_clk);
    while (lane_rst_n[JOIN_LANE] === 1'b0) begin
      @(negedge core_clk);
      if (lane_rst_n[JOIN_LANE] === 1'b0 && slot_word[JOIN_SLOT] !== '0) begin
        error_line($sformatf("cycle %0d: %s: slot %0d takes %h from lane %0d, which is in reset",
                             core_cycle, event_name, JOIN_SLOT, slot_word[JOIN_SLOT], JOIN_LANE));
      end
    end
  end

  // ==========================================================================
  // AHB-Lite transfers
  // ==========================================================================
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic response);
    int waits = 0;

    // address phase
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    do @(posedge hclk); while (hready !== 1'b1);
    #(DRIVE_PS);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = data;

    // data phase
    do begin
      @(posedge hclk);
      waits++;
      if (waits > 100) begin
        $display("BENCH FAIL: transfer to %h never completes", address);
        $error("transfer timeout");
        $finish;
      end
    end while (hreadyout !== 1'b1);
    read_data = hrdata;
    response  = hresp;
    #(DRIVE_PS);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        response;
    transfer(1'b1, address, data, 3'd2, ignored, response);
    if (response !== 1'b0) error_line($sformatf("write of %h to %h ends with %b", data, address, response));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, '0, 3'd2, data, response);
    if (response !== 1'b0 || $isunknown(data)) begin
      error_line($sformatf("read of %h gives %h with response %b", address, data, response));
    end
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================
  task automatic open_event(input string name, input logic [3:0] slots);
    event_name = name;
    for (int s = 0; s < 4; s++) begin
      if (slots[s]) begin
        watching[s]  = 1'b1;
        went_down[s] = 1'b0;
        came_up[s]   = 1'b0;
      end
    end
  endtask

  task automatic wait_event(input logic [3:0] slots, output bit done);
    done = 1'b0;
    for (int cycle = 0; cycle < UP_LIMIT && !done; cycle++) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int s = 0; s < 4; s++) begin
        if (slots[s] && !came_up[s]) done = 1'b0;
      end
    end
    #1;
  endtask

  task automatic run_frames(input int frames);
    repeat (frames * FRAME) @(posedge core_clk);
  endtask

  task automatic step_phases(input longint from_phase [4], input longint to_phase [4]);
    for (int lane = 0; lane < 4; lane++) begin
      phase_step_ps[lane] = (to_phase[lane] - from_phase[lane] + CORE_PS) % CORE_PS;
    end
  endtask

  // Lanes up and no SLIP over the frames that follow an event: the frame
  // position counts the same words as the select registers.
  task automatic status_clean(input string name, output bit clean);
    logic [31:0] status;
    write_register(LANE_STATUS, 32'h0000_F000);
    run_frames(RUN_FRAMES);
    read_register(LANE_STATUS, status);
    clean = status[3:0] == 4'hF && status[15:12] == 4'h0;
    $display("CHECK %s: LANE_STATUS %h in cycle %0d, every lane up without SLIP: %s",
             name, status, core_cycle, clean ? "PASS" : "FAIL");
    if (!clean) errors++;
  endtask

  // ==========================================================================
  // Group alignment
  // ==========================================================================
  // One line per slot, then one for the group: the four first words in one
  // cycle, each at frame position 1, and the latest lane without a hold.
  int group_count = 0;
  int group_fails = 0;

  task automatic group_alignment(input string name, input logic [31:0] lane_ctrl);
    bit  done;
    bit  pass;
    bit  clean;
    int  lowest;
    open_event(name, 4'hF);
    write_register(LANE_CTRL, lane_ctrl);
    wait_event(4'hF, done);
    group_count++;
    pass = done;

    if (!done) begin
      $display("CHECK %s: FAIL, not every slot received a word within %0d cycles", name, UP_LIMIT);
    end else begin
      lowest = up_hold[0];
      for (int s = 0; s < 4; s++) begin
        $display("CHECK %s: slot %0d lane %0d zero from cycle %0d, first word in cycle %0d at position %0d (latency %0.2f cycles, hold %0d): %s",
                 name, s, SLOT_LANE[s], down_cycle[s], up_cycle[s], up_position[s],
                 real'(up_latency_ps[s]) / real'(CORE_PS), up_hold[s], up_position[s] == 1 ? "PASS" : "FAIL");
        if (up_position[s] != 1 || up_cycle[s] != up_cycle[0]) pass = 1'b0;
        if (up_hold[s] < lowest) lowest = up_hold[s];
      end
      if (lowest != 0) pass = 1'b0;
      $display("CHECK %s: first words in cycles %0d %0d %0d %0d, latest lane's hold %0d: %s", name,
               up_cycle[0], up_cycle[1], up_cycle[2], up_cycle[3], lowest, pass ? "PASS" : "FAIL");
    end

    if (!pass) begin
      group_fails++;
      errors++;
    end
    status_clean(name, clean);
    if (!clean && pass) group_fails++;
  endtask

  // ==========================================================================
  // Joins of lane 2
  // ==========================================================================
  // Lane 2's stream is moved by one word per join over a whole frame. The
  // eight offsets at which it joins hold it 0 to 7 cycles, one each; the
  // other eight (markers 1 to 8 words late against the running frame)
  // leave it UNFIT. The hold is taken from the latency at slot 1.
  bit     joined       [FRAME];
  bit     join_pass    [FRAME];
  longint join_cycle   [FRAME];
  longint join_down    [FRAME];
  int     join_position[FRAME];
  longint join_latency [FRAME];
  int     join_hold    [FRAME];
  int     join_errors  [FRAME];

  task automatic join_lane(input int step);
    logic [31:0] status;
    bit          settled;
    bit          done = 1'b0;
    bit          clean;
    int          errors_before;
    string       name;

    name          = $sformatf("join %0d", step);
    errors_before = errors;
    open_event(name, 4'(1 << JOIN_SLOT));

    // lane reset while the lane's stream moves by one word
    @(posedge core_clk);
    #(DRIVE_PS);
    lane_rst_n[JOIN_LANE] = 1'b0;
    repeat (12) @(posedge core_clk);
    lane_offset[JOIN_LANE] = (lane_offset[JOIN_LANE] + 1) % FRAME;

    // release between the clock edges
    #(2345);
    lane_rst_n[JOIN_LANE] = 1'b1;
    repeat (8) @(posedge core_clk);

    // up or UNFIT
    settled = 1'b0;
    for (int poll = 0; poll < UP_LIMIT / 16 && !settled; poll++) begin
      read_register(LANE_STATUS, status);
      settled = status[JOIN_LANE] || status[8 + JOIN_LANE];
    end

    joined[step % FRAME] = settled && status[JOIN_LANE];
    if (!settled) begin
      $display("CHECK %s: FAIL, lane %0d neither up nor UNFIT, LANE_STATUS %h", name, JOIN_LANE, status);
      errors++;
    end else if (!status[JOIN_LANE]) begin
      if (came_up[JOIN_SLOT]) begin
        error_line($sformatf("%s: lane %0d is UNFIT but slot %0d received a word in cycle %0d",
                             name, JOIN_LANE, JOIN_SLOT, up_cycle[JOIN_SLOT]));
      end
      write_register(LANE_STATUS, 32'(1 << (8 + JOIN_LANE)));
    end else begin
      wait_event(4'(1 << JOIN_SLOT), done);
      if (!done) begin
        $display("CHECK %s: FAIL, lane %0d is up but slot %0d received no word", name, JOIN_LANE, JOIN_SLOT);
        errors++;
      end
      join_cycle[step % FRAME]    = up_cycle[JOIN_SLOT];
      join_down[step % FRAME]     = down_cycle[JOIN_SLOT];
      join_position[step % FRAME] = up_position[JOIN_SLOT];
      join_latency[step % FRAME]  = up_latency_ps[JOIN_SLOT];
      join_hold[step % FRAME]     = up_hold[JOIN_SLOT];
      status_clean(name, clean);
    end
    join_errors[step % FRAME] = errors - errors_before;
    join_pass[step % FRAME]   = done && up_position[JOIN_SLOT] == 1 && join_errors[step % FRAME] == 0;
  endtask

  int join_fails = 0;

  task automatic join_summary();
    int     count;
    bit     hold_seen [8];
    string  holds;

    count = 0;
    holds = "";
    for (int hold = 0; hold < 8; hold++) hold_seen[hold] = 1'b0;

    for (int step = 1; step <= FRAME; step++) begin
      int index;
      int hold;
      index = step % FRAME;
      if (!joined[index]) begin
        $display("CHECK join %0d: lane %0d not up, slot %0d received no word after its lane went down, %0d other errors: %s",
                 step, JOIN_LANE, JOIN_SLOT, join_errors[index], join_errors[index] == 0 ? "PASS" : "FAIL");
        if (join_errors[index] != 0) join_fails++;
        continue;
      end
      hold = join_hold[index];
      count++;
      holds = {holds, $sformatf(" %0d", hold)};
      if (hold >= 0 && hold < 8) hold_seen[hold] = 1'b1;
      $display("CHECK join %0d: hold %0d (latency %0.2f cycles), slot %0d zero from cycle %0d, first word in cycle %0d at position %0d, %0d other errors: %s",
               step, hold, real'(join_latency[index]) / real'(CORE_PS), JOIN_SLOT, join_down[index], join_cycle[index],
               join_position[index], join_errors[index], join_pass[index] ? "PASS" : "FAIL");
      if (!join_pass[index]) join_fails++;
    end

    // coverage of the holds
    begin
      bit all_seen;
      all_seen = count == 8;
      for (int hold = 0; hold < 8; hold++) all_seen &= hold_seen[hold];
      $display("CHECK join holds: %0d of %0d offsets joined with holds%s, 0 to 7 each once: %s",
               count, FRAME, holds, all_seen ? "PASS" : "FAIL");
      if (!all_seen) join_fails++;
    end
    errors += join_fails;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  bit released = 1'b0;

  initial begin
    #1000;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    lane_rst_n = 4'h0;
    #1000;

    repeat (4) @(posedge hclk);
    #(DRIVE_PS);
    lane_rst_n = 4'hF;
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    #(DRIVE_PS);
    hresetn  = 1'b1;
    released = 1'b1;
  end

  // ==========================================================================
  // Test
  // ==========================================================================
  initial begin
    logic [31:0] data;

    wait (released);
    repeat (4) @(posedge core_clk);
    checking = 1'b1;
    repeat (12) @(posedge hclk);
    #(DRIVE_PS);

    read_register(ID, data);
    if (data !== 32'h0DC5_0001) error_line($sformatf("ID reads %h", data));

    // slots on their lanes
    write_register(FRAME_LEN, FRAME);
    write_register(LANE_CTRL, 32'h0000_0000);
    for (int s = 0; s < 4; s++) begin
      write_register(SLOT_RATE + 16'(32 * s), 32'd2);
      for (int word = 0; word < 4; word++) begin
        write_register(COEF + 16'(1024 * s + 4 * word), {16'(16'h2000 >> word), 16'(16'h4000 >> word)});
      end
      write_register(SLOT_CTRL + 16'(32 * s), {26'h0, 2'(SLOT_LANE[s]), 4'b0001});
    end

    // group alignments at three lane clock phases
    group_alignment("enable, phases A", LANES_ON);
    group_alignment("realign 1, phases A", REALIGN);

    open_event("phase step to B", 4'hF);
    step_phases(PHASE_A, PHASE_B);
    run_frames(2);
    group_alignment("realign 2, phases B", REALIGN);

    open_event("phase step to C", 4'hF);
    step_phases(PHASE_B, PHASE_C);
    run_frames(2);
    group_alignment("realign 3, phases C", REALIGN);

    // joins of lane 2 over a whole frame of offsets
    write_register(LANE_STATUS, 32'h0000_FF00);
    for (int step = 1; step <= FRAME; step++) join_lane(step);
    join_summary();

    read_register(LANE_STATUS, data);
    $display("ALIGN: LANE_STATUS %h at cycle %0d", data, core_cycle);

    if (errors == 0) begin
      $display("BENCH PASS: %0d group alignments and %0d joins, every first word at position 1", group_count, FRAME);
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d group alignments and %0d joins failed",
               errors, group_fails, group_count, join_fails);
      $error("first words after alignment");
    end
    $finish;
  end

endmodule
