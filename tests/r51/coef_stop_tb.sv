// ==========================================================================
// coef_stop_tb.sv: coefficient requests as the slot stops
// ==========================================================================
`timescale 1ps/1ps

module coef_stop_unit #(
  parameter int CIC_ORDER = 3
) (
  input  logic core_clk,
  output bit   done,
  output int   failures,
  output int   cases
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int RATE_COUNT    = 8;
  localparam int RATES         [RATE_COUNT] = '{2, 3, 4, 5, 7, 8, 11, 16};
  localparam int FRAME         = 64;
  localparam int ACK_DELAY     = 3;
  localparam int WORDS         = 256;
  localparam int ENABLE_LEAD   = 8;      // cfg_enable rises this many cycles before the marker
  localparam int PRE_LENGTH    = 12;     // cycles enabled when no marker comes
  localparam int PRE_START     = -1;     // phase: cfg_enable falls before the slot starts
  localparam int SPARE_WORD    = 200;
  localparam int REFUSED_WORD  = 100;
  localparam int PRINT_LIMIT   = 8;      // failure lines printed in one case

  localparam logic [31:0] DOWN_STEP = 32'h0A3D_70A4;
  localparam logic [31:0] UP_STEP   = 32'h051E_B852;

  // variants
  localparam int WRITE_K       = 0;
  localparam int READ_K        = 1;
  localparam int WRITE_K1      = 2;
  localparam int READ_K1       = 3;
  localparam int WRITE_K2      = 4;
  localparam int READ_K2       = 5;
  localparam int BURST         = 6;
  localparam int VARIANTS      = 7;

  localparam string VARIANT_NAMES [VARIANTS] = '{
    "write in k", "read in k", "write in k+1", "read in k+1", "write in k+2", "read in k+2", "burst k-6..k+4"
  };

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        rst_n         = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [11:0] in_i          = '0;
  logic [11:0] in_q          = '0;
  logic        in_frame      = 1'b0;
  logic        cfg_enable    = 1'b0;
  logic [4:0]  cfg_rate      = 5'd2;
  logic [31:0] cfg_down_freq = DOWN_STEP;
  logic [31:0] cfg_up_freq   = UP_STEP;
  logic        coef_req      = 1'b0;
  logic        coef_write    = 1'b0;
  logic [7:0]  coef_addr     = '0;
  logic [31:0] coef_wdata    = '0;

  wire  [3:0]  scan_out;
  wire  [15:0] out_i;
  wire  [15:0] out_q;
  wire         coef_ack;
  wire  [31:0] coef_rdata;
  wire         stat_running;
  wire         stat_clip;

  slot #(
    .CIC_ORDER (CIC_ORDER)
  ) dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_i          (in_i),
    .in_q          (in_q),
    .in_frame      (in_frame),
    .out_i         (out_i),
    .out_q         (out_q),
    .cfg_enable    (cfg_enable),
    .cfg_rate      (cfg_rate),
    .cfg_down_freq (cfg_down_freq),
    .cfg_up_freq   (cfg_up_freq),
    .coef_req      (coef_req),
    .coef_write    (coef_write),
    .coef_addr     (coef_addr),
    .coef_wdata    (coef_wdata),
    .coef_ack      (coef_ack),
    .coef_rdata    (coef_rdata),
    .stat_running  (stat_running),
    .stat_clip     (stat_clip)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          cycle = 0;

  logic [31:0] model  [WORDS];
  logic [31:0] filled [WORDS];

  // acknowledges due, indexed by cycle modulo 8
  bit          due_ack     [8];
  bit          due_read    [8];
  logic [7:0]  due_address [8];
  logic [31:0] due_data    [8];
  int          due_request [8];

  // writes seen in the current case, accepted or not
  logic [31:0] seen_data     [$];
  int          seen_cycle    [$];
  bit          seen_accepted [$];

  string       case_label    = "reset";
  int          case_failures = 0;
  int          acks_checked  = 0;
  int          refused       = 0;

  initial begin
    failures = 0;
    cases    = 0;
    done     = 1'b0;
    for (int s = 0; s < 8; s++) due_ack[s] = 1'b0;
  end

  task automatic fail(input string text);
    failures++;
    case_failures++;
    if (case_failures <= PRINT_LIMIT) $display("FAIL  %s: %s", case_label, text);
    else if (case_failures == PRINT_LIMIT + 1) $display("FAIL  %s: further failure lines left out", case_label);
  endtask

  // where a wrong word came from
  function automatic string origin(input logic [31:0] value);
    for (int i = 0; i < seen_data.size(); i++)
      if (seen_data[i] === value)
        return $sformatf("; %h is the data of the %s write in cycle %0d",
                         value, seen_accepted[i] ? "accepted" : "refused", seen_cycle[i]);
    for (int w = 0; w < WORDS; w++)
      if (filled[w] === value) return $sformatf("; %h is word %0d as filled", value, w);
    return "";
  endfunction

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  // distinct in every word, and from case to case
  function automatic logic [31:0] fill_value(input int case_number, input int w);
    return {8'(case_number * 37 + CIC_ORDER), 8'(w), 16'(w * 40503 + case_number * 945)};
  endfunction

  // ==========================================================================
  // Lane words
  // ==========================================================================
  // a marker in every cycle that is a multiple of FRAME
  always @(negedge core_clk) begin
    in_i     <= 12'(((cycle * 73 + 11) % 256 - 128) * 8);
    in_q     <= 12'(((cycle * 29 + 3) % 256 - 128) * 8);
    in_frame <= (cycle % FRAME == 0);
  end

  // ==========================================================================
  // Request monitor
  // ==========================================================================
  // Cycle c is the period that ends with rising edge c, for cfg_enable,
  // coef_req and coef_ack alike. Inputs of cycle c change at its falling
  // edge and are taken here at edge c; outputs of cycle c are read at that
  // falling edge, so they are the values that edge c samples. A request in
  // cycle c is served when cfg_enable is low in cycle c, and ignored
  // otherwise (Interface, section 4).
  always @(posedge core_clk) begin
    int s;

    if (rst_n && coef_req) begin
      if (coef_write) begin
        seen_data.push_back(coef_wdata);
        seen_cycle.push_back(cycle);
        seen_accepted.push_back(!cfg_enable);
      end
      if (!cfg_enable) begin
        s = (cycle + ACK_DELAY) % 8;
        due_ack[s]     = 1'b1;
        due_read[s]    = !coef_write;
        due_address[s] = coef_addr;
        due_request[s] = cycle;
        due_data[s]    = model[coef_addr];
        if (coef_write) model[coef_addr] = coef_wdata;
      end else begin
        refused++;
      end
    end

    cycle = cycle + 1;
  end

  // ==========================================================================
  // Acknowledge and read data
  // ==========================================================================
  // outputs of the current cycle
  always @(negedge core_clk) begin
    int s;

    if (rst_n) begin
      s = cycle % 8;
      if (coef_ack !== due_ack[s]) begin
        if (due_ack[s])
          fail($sformatf("coef_ack %b in cycle %0d, expected 1 for the %s of word %0d in cycle %0d",
                         coef_ack, cycle, due_read[s] ? "read" : "write", due_address[s], due_request[s]));
        else
          fail($sformatf("coef_ack %b in cycle %0d, expected 0: no request served in cycle %0d",
                         coef_ack, cycle, cycle - ACK_DELAY));
      end
      if (due_ack[s]) begin
        acks_checked++;
        if (due_read[s] && coef_rdata !== due_data[s])
          fail($sformatf("read of word %0d in cycle %0d: coef_rdata %h in cycle %0d, expected %h%s",
                         due_address[s], due_request[s], coef_rdata, cycle, due_data[s], origin(coef_rdata)));
      end
      due_ack[s] = 1'b0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic step();
    @(negedge core_clk);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // in the current cycle
  task automatic set_request(input bit request, input bit write, input int address, input logic [31:0] data);
    coef_req   = request;
    coef_write = request && write;
    coef_addr  = request ? 8'(address) : 8'd0;
    coef_wdata = request ? data : 32'd0;
  endtask

  task automatic wait_position(input int position);
    do step(); while (cycle % FRAME != position);
  endtask

  // one request a cycle
  task automatic sweep(input bit write);
    for (int w = 0; w < WORDS; w++) begin
      step();
      set_request(1'b1, write, w, filled[w]);
    end
    step();
    set_request(1'b0, 1'b0, 0, '0);
    idle(ACK_DELAY + 2);
  endtask

  task automatic run_case(input int rate, input int variant, input int phase);
    int          enable_cycle;
    int          marker;
    int          k;
    int          first_read;
    int          failures_before;
    int          request_at      [$];
    bit          request_write   [$];
    int          request_address [$];
    logic [31:0] request_data    [$];
    logic [31:0] data;
    string       phase_text;
    string       request_text;

    cases++;
    failures_before = failures;
    case_failures   = 0;
    phase_text      = (phase == PRE_START) ? "before the start" : $sformatf("marker + %0d", phase);
    case_label      = $sformatf("order %0d R %0d %s, fall %s", CIC_ORDER, rate, VARIANT_NAMES[variant], phase_text);

    // fill while disabled
    cfg_rate = 5'(rate);
    for (int w = 0; w < WORDS; w++) filled[w] = fill_value(cases, w);
    sweep(1'b1);
    seen_data.delete();
    seen_cycle.delete();
    seen_accepted.delete();

    // enable, marker and fall
    if (phase == PRE_START) begin
      wait_position(2);
      enable_cycle = cycle;
      marker       = -1;
      k            = enable_cycle + PRE_LENGTH;
    end else begin
      wait_position(FRAME - ENABLE_LEAD);
      enable_cycle = cycle;
      marker       = enable_cycle + ENABLE_LEAD;
      k            = marker + phase;
    end
    data = ~filled[SPARE_WORD];

    // requests
    case (variant)
      WRITE_K, READ_K, WRITE_K1, READ_K1, WRITE_K2, READ_K2: begin
        request_at.push_back(k + variant / 2);
        request_write.push_back(variant % 2 == 0);
        request_address.push_back(SPARE_WORD);
        request_data.push_back(data);
      end
      BURST: begin
        request_at      = '{k - 6, k - 4, k - 1, k, k + 1, k + 2, k + 3, k + 4};
        request_write   = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
        request_address = '{REFUSED_WORD, 2, 0, SPARE_WORD, SPARE_WORD, 1, 1, 0};
        request_data    = '{~filled[REFUSED_WORD], '0, ~filled[0], data, '0, ~filled[1], '0, '0};
      end
      default: ;
    endcase

    request_text = "";
    for (int i = 0; i < request_at.size(); i++) begin
      if (i != 0) request_text = {request_text, ", "};
      request_text = {request_text, $sformatf("%s %0d in %0d", request_write[i] ? "W" : "R", request_address[i], request_at[i])};
    end

    // drive cycle by cycle
    for (int c = enable_cycle; c <= k + 6; c++) begin
      if (c != enable_cycle) step();
      cfg_enable = (c < k);
      set_request(1'b0, 1'b0, 0, '0);
      for (int i = 0; i < request_at.size(); i++)
        if (request_at[i] == c) set_request(1'b1, request_write[i], request_address[i], request_data[i]);
      if (marker >= 0 && c == marker + 1 && stat_running !== 1'b0)
        fail($sformatf("stat_running %b in cycle %0d, while x[0] of marker %0d is in the input register",
                       stat_running, c, marker));
      if (marker >= 0 && c == marker + 2 && stat_running !== 1'b1)
        fail($sformatf("stat_running %b in cycle %0d, expected 1 after marker %0d", stat_running, c, marker));
    end
    step();
    set_request(1'b0, 1'b0, 0, '0);
    idle(ACK_DELAY + 2);

    // read back every word
    first_read = cycle + 1;
    sweep(1'b0);

    $display("%s  %s  enable %0d..%0d  requests %s  read back %0d..%0d",
             (failures == failures_before) ? "ok  " : "FAIL", pad(case_label, 56), enable_cycle, k - 1,
             request_text, first_read, first_read + WORDS - 1);
  endtask

  initial begin : main
    int phases [$];

    for (int w = 0; w < WORDS; w++) model[w] = 'x;
    idle(4);
    rst_n = 1'b1;
    idle(4);

    for (int r = 0; r < RATE_COUNT; r++) begin
      phases = '{PRE_START, 1, 2, 3, 8, 20};
      for (int p = FRAME - RATES[r]; p < FRAME + RATES[r]; p++) phases.push_back(p);
      foreach (phases[p])
        for (int v = 0; v < VARIANTS; v++)
          run_case(RATES[r], v, phases[p]);
    end

    $display("SUMMARY order %0d: %0d cases, %0d acknowledges checked, %0d requests refused, %0d failures",
             CIC_ORDER, cases, acks_checked, refused, failures);
    done = 1'b1;
  end

endmodule

module coef_stop_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int     ORDERS    = 4;
  localparam longint PERIOD_PS = 6667;

  // ==========================================================================
  // One slot per CIC order
  // ==========================================================================
  logic              core_clk = 1'b0;
  logic [ORDERS-1:0] done;
  int                failures [ORDERS];
  int                cases    [ORDERS];

  for (genvar g = 0; g < ORDERS; g++) begin : order
    coef_stop_unit #(
      .CIC_ORDER (3 + g)
    ) u_unit (
      .core_clk (core_clk),
      .done     (done[g]),
      .failures (failures[g]),
      .cases    (cases[g])
    );
  end

  initial begin
    forever begin
      #(PERIOD_PS / 2) core_clk = 1'b1;
      #(PERIOD_PS - PERIOD_PS / 2) core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  initial begin : result
    int total_failures;
    int total_cases;

    wait (&done);
    total_failures = 0;
    total_cases    = 0;
    for (int g = 0; g < ORDERS; g++) begin
      total_failures += failures[g];
      total_cases    += cases[g];
    end

    if (total_failures != 0) begin
      $display("BENCH FAIL %0d failures in %0d cases", total_failures, total_cases);
      $error("%0d failures in %0d cases", total_failures, total_cases);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    #(64'd20_000_000_000);
    $display("BENCH FAIL watchdog: no result after 20 ms of simulated time");
    $error("watchdog");
    $finish;
  end

endmodule
