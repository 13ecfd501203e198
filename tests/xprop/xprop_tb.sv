// ==========================================================================
// xprop_tb.sv: unknown values at the top's outputs after reset
// ==========================================================================
`timescale 1ps/1ps

module xprop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam longint CORE_PS   = 7500;
  localparam longint HCLK_PS   = 20000;
  localparam longint DRIVE_PS  = 1500;
  localparam int     FRAME     = 16;
  localparam int     RUN_WORDS = 200;    // DAC words checked while the slot runs

  localparam logic [15:0] ID          = 16'h0000;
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
  always #(CORE_PS / 2) core_clk = ~core_clk;

  initial begin
    #5000;
    forever #(HCLK_PS / 2) hclk = ~hclk;
  end

  // lanes at the core frequency, each at its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(1100 + 1700 * lane);
      forever #(CORE_PS / 2) lane_clk[lane] = ~lane_clk[lane];
    end

    int word = 0;

    initial begin
      lane_i[lane]     = '0;
      lane_q[lane]     = '0;
      lane_frame[lane] = 1'b0;
      lane_valid[lane] = 1'b0;
    end

    always @(posedge lane_clk[lane]) begin
      #(DRIVE_PS);
      lane_i[lane]     <= 12'($urandom);
      lane_q[lane]     <= 12'($urandom);
      lane_frame[lane] <= (word % FRAME) == 0;
      lane_valid[lane] <= 1'b1;
      word++;
    end
  end

  // ==========================================================================
  // Unknown outputs
  // ==========================================================================
  // Outputs are sampled in the middle of each clock's cycle, from the
  // moment all resets are asserted.
  bit checking = 1'b0;
  int errors   = 0;

  task automatic unknown(input string name);
    errors++;
    if (errors <= 10) begin
      $display("XPROP FAIL: %s is unknown at %0d ns", name, $time / 1000);
    end
  endtask

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) unknown("hreadyout");
      if ($isunknown(hresp))     unknown("hresp");
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(dac_valid)) unknown("dac_valid");
      if ($isunknown(dac_i))     unknown("dac_i");
      if ($isunknown(dac_q))     unknown("dac_q");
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
        $display("XPROP FAIL: transfer to %h never completes", address);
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
    if (response !== 1'b0) begin
      $display("XPROP FAIL: write of %h to %h ends with %b", data, address, response);
      errors++;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic response;
    transfer(1'b0, address, '0, 3'd2, data, response);
    if (response !== 1'b0 || $isunknown(data)) begin
      $display("XPROP FAIL: read of %h gives %h with response %b", address, data, response);
      errors++;
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // +skip_reset=NAME leaves one reset port released throughout, which must
  // make the check fail (core, hresetn, lane0 .. lane3).
  string skipped  = "";
  bit    released = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "") $display("XPROP: reset %s is never asserted", skipped);

    #1000;
    if (skipped != "core")    core_rst_n = 1'b0;
    if (skipped != "hresetn") hresetn    = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (skipped != $sformatf("lane%0d", lane)) lane_rst_n[lane] = 1'b0;
    end
    #1000;
    checking = 1'b1;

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
  // Slot 0 runs at R = 2 on lane 0, with its coefficients written and its
  // state memories left as they power up.
  int running_words = 0;

  always @(negedge core_clk) begin
    if (dac_valid === 1'b1) running_words++;
  end

  initial begin
    logic [31:0] data;

    wait (released);
    repeat (12) @(posedge hclk);
    #(DRIVE_PS);

    read_register(ID, data);
    if (data !== 32'h0DC5_0001) begin
      $display("XPROP FAIL: ID reads %h", data);
      errors++;
    end

    // a halfword transfer ends with ERROR, so hresp is seen high
    begin
      logic response;
      transfer(1'b0, ID, '0, 3'd1, data, response);
      if (response !== 1'b1) begin
        $display("XPROP FAIL: halfword read ends with %b", response);
        errors++;
      end
    end

    write_register(FRAME_LEN, FRAME);
    write_register(DAC_CTRL, 32'd1);
    write_register(SLOT_RATE, 32'd2);
    for (int word = 0; word < 4; word++) begin
      write_register(COEF + 16'(4 * word), {16'(16'h2000 >> word), 16'(16'h4000 >> word)});
    end
    write_register(DOWN_FREQ, 32'h0123_4567);
    write_register(UP_FREQ, 32'h0765_4321);
    write_register(SLOT_CTRL, 32'h0000_0001);
    write_register(LANE_CTRL, 32'h0000_000F);

    fork
      wait (running_words >= RUN_WORDS);
      begin
        repeat (4000) @(posedge core_clk);
        $display("XPROP FAIL: the DAC output never ran %0d words", RUN_WORDS);
        errors++;
      end
    join_any
    disable fork;

    read_register(LANE_STATUS, data);
    $display("XPROP: LANE_STATUS %h", data);
    read_register(SLOT_STATUS, data);
    $display("XPROP: SLOT_STATUS %h", data);

    if (errors == 0) begin
      $display("XPROP PASS: no unknown output after reset, %0d DAC words while running", running_words);
    end else begin
      $display("XPROP FAIL: %0d unknown or wrong values", errors);
      $error("unknown outputs");
    end
    $finish;
  end

endmodule
