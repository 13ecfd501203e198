// ==========================================================================
// slot_rate_tb.sv: slot against the model at every rate
// ==========================================================================
`timescale 1ps/1ps

module slot_rate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int D_SLOT        = 40;
  localparam int ACK_DELAY     = 3;
  localparam int RUNNING_LAG   = 1;      // stat_running after the enable register
  localparam int ZERO_LAG      = 3;      // zero output after the enable register
  // stat_clip may come D_SLOT + 1 cycles after the span of the clipped
  // sample, one more than the interface gives, since the flag register
  // follows the up mixer's output register
  localparam int CLIP_LAG      = 41;
  localparam int RESET_STEPS   = 4;
  localparam int FILLER_MARKER = 11;     // marker spacing while disabled
  localparam int WATCHDOG      = 400_000;
  localparam int SOAK_MARKER   = 97;     // marker spacing of a soak input
  localparam int HASH_BLOCK    = 256;    // soak outputs under one hash word

  localparam int PLAN_FIELDS   = 21;
  localparam int MAX_RUNS      = 128;
  localparam int MAX_SAMPLES   = 65536;
  localparam int MAX_OPS       = 4096;
  localparam int MAX_BURSTS    = 1024;
  localparam int MAX_HASHES    = 4096;

  localparam string PLAN_FILE   = "tests/sp/slot_rate_plan.hex";
  localparam string COEF_FILE   = "tests/sp/slot_rate_coef.hex";
  localparam string SAMPLE_FILE = "tests/sp/slot_rate_samples.hex";
  localparam string CLIP_FILE   = "tests/sp/slot_rate_clip.hex";
  localparam string HASH_FILE   = "tests/sp/slot_rate_hash.hex";

  // plan fields, one line a run
  localparam int FIELD_PART        = 0;
  localparam int FIELD_RATE        = 1;
  localparam int FIELD_DOWN_FREQ   = 2;
  localparam int FIELD_UP_FREQ     = 3;
  localparam int FIELD_OP_COUNT    = 4;
  localparam int FIELD_OP_START    = 5;
  localparam int FIELD_LEAD        = 6;
  localparam int FIELD_LENGTH      = 7;
  localparam int FIELD_SAMPLE      = 8;
  localparam int FIELD_END         = 9;
  localparam int FIELD_GAP         = 10;
  localparam int FIELD_FIRST       = 11;
  localparam int FIELD_BURSTS      = 12;
  localparam int FIELD_BURST_START = 13;
  localparam int FIELD_CLIP_STAGES = 14;
  localparam int FIELD_RESET_PHASE = 15;
  localparam int FIELD_SOAK_SEED   = 16;
  localparam int FIELD_HASH_START  = 17;
  localparam int FIELD_HASH_COUNT  = 18;
  localparam int FIELD_DOWN_FLIP   = 19;
  localparam int FIELD_UP_FLIP     = 20;

  localparam int END_STOP      = 0;
  localparam int END_RESET     = 1;

  // coefficient accesses: control word, then data
  localparam int OP_WRITE      = 8;
  localparam int OP_RESET      = 9;
  localparam int OP_HOLD       = 10;

  // what a run expects at the output in a cycle
  localparam int OUT_ZERO      = 0;
  localparam int OUT_SAMPLE    = 1;
  localparam int OUT_HASHED    = 2;
  localparam int OUT_FREE      = 3;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        core_clk      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [3:0]  scan_in       = '0;
  logic [11:0] in_i          = '0;
  logic [11:0] in_q          = '0;
  logic        in_frame      = 1'b0;
  logic        cfg_enable    = 1'b0;
  logic [4:0]  cfg_rate      = 5'd2;
  logic [31:0] cfg_down_freq = '0;
  logic [31:0] cfg_up_freq   = '0;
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

  slot dut (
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
  real         period_ns = 6.667;
  longint      period_ps = 6667;
  int          part      = 0;
  int          cycle     = 0;
  bit          checking  = 1'b0;
  int          driving   = -1;
  logic [31:0] filler    = 32'h1F2E_3D4C;
  logic [31:0] soak_state;

  logic [31:0] plan_data   [MAX_RUNS * PLAN_FIELDS];
  logic [31:0] coef_data   [2 * MAX_OPS];
  logic [31:0] sample_data [2 * MAX_SAMPLES];
  logic [31:0] clip_data   [3 * MAX_BURSTS];
  logic [31:0] hash_data   [MAX_HASHES];
  int          run_count = 0;

  // per run, -1 until reached
  int          run_c0     [MAX_RUNS];
  int          run_stop   [MAX_RUNS];
  int          run_reset  [MAX_RUNS];
  bit          run_early  [MAX_RUNS];
  int          run_first  [MAX_RUNS];
  bit          run_done   [MAX_RUNS];
  logic [31:0] run_hash   [MAX_RUNS];
  int          run_hashed [MAX_RUNS];
  bit          burst_seen [MAX_BURSTS];

  // the run being driven and the one before it, still draining
  int          current  = -1;
  int          previous = -1;

  // acknowledges due: cycle, read flag and expected word
  int          ack_cycle [$];
  bit          ack_read  [$];
  logic [31:0] ack_word  [$];

  // read data held from a read's acknowledge while the enable register
  // holds 0, which the bench follows at each rising edge
  bit          holding    = 1'b0;
  logic [31:0] held_word  = '0;
  bit          enable_reg = 1'b0;

  int          runs_done       = 0;
  int          cycles_compared = 0;
  int          cycles_hashed   = 0;
  int          nonzero_outputs = 0;
  int          clip_cycles     = 0;
  int          acks_seen       = 0;
  int          refused         = 0;
  int          held            = 0;
  int          flipped         = 0;
  int          resets          = 0;
  int          rates_run [int];

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (part %0d, run %0d, cycle %0d, time %0d ns)",
             message, part, driving, cycle, $time / 1000);
    $error("%s", message);
    $finish;
  endtask

  function automatic int field(input int run, input int index);
    return int'(plan_data[run * PLAN_FIELDS + index]);
  endfunction

  function automatic logic [31:0] model_output(input int run, input int n);
    return sample_data[2 * (field(run, FIELD_SAMPLE) + n) + 1];
  endfunction

  function automatic string stage_name(input int code);
    case (code)
      0:       return "down mixer";
      1:       return "CIC decimator";
      2:       return "decimating filter";
      3:       return "interpolating filter";
      4:       return "CIC interpolator";
      5:       return "up mixer";
      default: return "no stage";
    endcase
  endfunction

  // tag 4 s + 2 c + n: stage s, rail I or Q, positive or negative
  function automatic string burst_name(input logic [23:0] tags);
    for (int tag = 0; tag < 24; tag++)
      if (tags[tag])
        return $sformatf("%s, %s%s%s", stage_name(tag / 4), tag % 2 == 1 ? "-" : "+", tag % 4 >= 2 ? "Q" : "I",
                         (tags & ~(24'd1 << tag)) != '0 ? " with others" : "");
    return "no clip";
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================
  initial begin
    string period_text;

    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    forever begin
      #(period_ps / 2) core_clk = 1'b1;
      #(period_ps - period_ps / 2) core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle      <= cycle + 1;
    enable_reg <= cfg_enable;
  end

  // ==========================================================================
  // Expected ports of a run in a cycle
  // ==========================================================================
  // A run holds x[0] in the input register in cycle c0, so its output
  // register holds z[n] in cycle c0 + D_SLOT + n. A stop counts from the
  // cycle in which the enable register first holds 0, a reset from the cycle
  // in which rst_n falls, early when it falls before that cycle's falling
  // edge, where the checker samples.
  function automatic bit in_reset(input int run, input int t);
    return run_reset[run] >= 0 && t >= run_reset[run] + (run_early[run] ? 0 : 1);
  endfunction

  function automatic bit run_live(input int run, input int t);
    if (run < 0 || run_c0[run] < 0 || t <= run_c0[run]) return 1'b0;
    if (run_stop[run] >= 0 && t >= run_stop[run] + RUNNING_LAG) return 1'b0;
    return !in_reset(run, t);
  endfunction

  // The output register has no reset, so in the cycle of an early reset it
  // may hold either its last sample or zero. A soak run's samples are
  // checked by hash, from z[0] until the output falls to zero.
  task automatic run_output(input int run, input int t, output int kind, output logic [31:0] value);
    int n;

    kind  = OUT_ZERO;
    value = '0;
    if (run < 0 || run_c0[run] < 0) return;
    if (run_reset[run] >= 0) begin
      if (t > run_reset[run]) return;
      if (t == run_reset[run] && run_early[run]) begin
        kind = OUT_FREE;
        return;
      end
    end
    if (run_stop[run] >= 0 && t >= run_stop[run] + ZERO_LAG) return;
    n = t - run_c0[run] - D_SLOT;
    if (n < 0) return;
    if (n >= field(run, FIELD_LENGTH)) fail("bench: output past the model's samples");
    if (field(run, FIELD_SOAK_SEED) != 0) begin
      kind = OUT_HASHED;
    end else begin
      kind  = OUT_SAMPLE;
      value = model_output(run, n);
    end
  endtask

  // FNV-1a over the 32-bit output words
  task automatic hash_output(input int run, input logic [31:0] word);
    int block;

    if ($isunknown(word)) fail($sformatf("output %h in a soak run", word));
    run_hash[run] = (run_hash[run] ^ word) * 32'h0100_0193;
    run_hashed[run]++;
    cycles_hashed++;
    if (run_hashed[run] % HASH_BLOCK == 0 || run_hashed[run] == field(run, FIELD_HASH_COUNT)) begin
      block = (run_hashed[run] - 1) / HASH_BLOCK;
      if (run_hash[run] !== hash_data[field(run, FIELD_HASH_START) + block])
        fail($sformatf("soak outputs z[%0d] to z[%0d] differ from the model (hash %h, expected %h)",
                       block * HASH_BLOCK, run_hashed[run] - 1, run_hash[run],
                       hash_data[field(run, FIELD_HASH_START) + block]));
    end
  endtask

  function automatic bit in_burst(input int run, input int burst, input int t);
    return t >= run_c0[run] + int'(clip_data[3 * burst + 1]) &&
           t <= run_c0[run] + int'(clip_data[3 * burst + 2]) + CLIP_LAG;
  endfunction

  // stat_clip follows the running flag by a cycle
  function automatic bit clip_allowed(input int run, input int t);
    int start;

    if (!run_live(run, t - 1) || in_reset(run, t)) return 1'b0;
    start = field(run, FIELD_BURST_START);
    for (int b = start; b < start + field(run, FIELD_BURSTS); b++)
      if (in_burst(run, b, t)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int run_end(input int run);
    if (run_stop[run] >= 0) return run_stop[run] + ZERO_LAG + 1;
    if (run_reset[run] >= 0) return run_reset[run] + 2;
    return -1;
  endfunction

  // ==========================================================================
  // Checker, every falling edge
  // ==========================================================================
  task automatic finish_run(input int run);
    int    start;
    string stages;
    string ending;
    string flips;

    start = field(run, FIELD_BURST_START);
    for (int b = start; b < start + field(run, FIELD_BURSTS); b++)
      if (clip_data[3 * b][31] && !burst_seen[b])
        fail($sformatf("run %0d: no stat_clip for the clip of the %s over cycles x[0] + %0d to %0d",
                       run, burst_name(clip_data[3 * b][23:0]), clip_data[3 * b + 1], clip_data[3 * b + 2]));

    if (field(run, FIELD_SOAK_SEED) != 0 && run_hashed[run] != field(run, FIELD_HASH_COUNT))
      fail($sformatf("run %0d: %0d soak outputs hashed, expected %0d", run, run_hashed[run], field(run, FIELD_HASH_COUNT)));

    if (run_first[run] != run_c0[run] + D_SLOT + field(run, FIELD_FIRST))
      fail($sformatf("run %0d: first output in cycle x[0] + %0d, expected x[0] + D_slot + %0d",
                     run, run_first[run] - run_c0[run], field(run, FIELD_FIRST)));

    stages = "";
    for (int s = 0; s < 6; s++)
      if ((field(run, FIELD_CLIP_STAGES) & (1 << s)) != 0) stages = {stages, stages == "" ? "" : ", ", stage_name(s)};
    if (stages == "") stages = "none";
    ending = field(run, FIELD_END) == END_RESET ? "reset" : "stop";
    flips  = "";
    if (field(run, FIELD_DOWN_FLIP) != 0 || field(run, FIELD_UP_FLIP) != 0)
      flips = $sformatf(", steps flipped by %h %h the cycle before", plan_data[run * PLAN_FIELDS + FIELD_DOWN_FLIP],
                        plan_data[run * PLAN_FIELDS + FIELD_UP_FLIP]);
    $display("RUN %0d: R=%0d, x[0] in cycle %0d, first output at x[0] + %0d = D_slot + %0d, %0d samples, %s in traffic, clips: %s%s",
             run, field(run, FIELD_RATE), run_c0[run], run_first[run] - run_c0[run], field(run, FIELD_FIRST),
             field(run, FIELD_LENGTH), ending, stages, flips);
    run_done[run] = 1'b1;
    runs_done++;
    rates_run[field(run, FIELD_RATE)] = 1;
  endtask

  task automatic check_cycle();
    int          t;
    logic [31:0] from_previous;
    logic [31:0] from_current;
    logic [31:0] expected;
    int          kind;
    int          kind_previous;
    bit          running;
    int          source;

    t = cycle;

    // output, zero wherever no run has a sample
    run_output(previous, t, kind_previous, from_previous);
    run_output(current, t, kind, from_current);
    if (kind_previous != OUT_ZERO && kind != OUT_ZERO) fail("bench: two runs expect output at once");
    source   = kind_previous != OUT_ZERO ? previous : current;
    expected = kind_previous != OUT_ZERO ? from_previous : from_current;
    if (kind_previous != OUT_ZERO) kind = kind_previous;
    if (kind == OUT_HASHED) begin
      hash_output(source, {out_i, out_q});
    end else if (kind != OUT_FREE) begin
      if ({out_i, out_q} !== expected)
        fail($sformatf("output %h, expected %h (x[0] + %0d)", {out_i, out_q}, expected,
                       source >= 0 ? t - run_c0[source] : 0));
      cycles_compared++;
    end
    if (kind == OUT_SAMPLE || kind == OUT_HASHED) begin
      if ({out_i, out_q} != '0) nonzero_outputs++;
      if ({out_i, out_q} != '0 && run_first[source] < 0) run_first[source] = t;
    end

    // running flag
    running = run_live(previous, t) || run_live(current, t);
    if (stat_running !== running)
      fail($sformatf("stat_running %b, expected %b", stat_running, running));

    // clip flag, only in the windows of the model's clips
    if (stat_clip === 1'b1) begin
      if (!clip_allowed(previous, t) && !clip_allowed(current, t))
        fail("stat_clip where the model clips nowhere near");
      clip_cycles++;
      foreach (run_c0[r])
        if ((r == previous || r == current) && run_c0[r] >= 0)
          for (int b = field(r, FIELD_BURST_START); b < field(r, FIELD_BURST_START) + field(r, FIELD_BURSTS); b++)
            if (in_burst(r, b, t)) burst_seen[b] = 1'b1;
    end else if (stat_clip !== 1'b0) begin
      fail($sformatf("stat_clip is %b", stat_clip));
    end

    // coefficient port
    if (enable_reg) holding = 1'b0;
    if (ack_cycle.size() > 0 && ack_cycle[0] == t) begin
      if (coef_ack !== 1'b1) fail("no coef_ack 3 cycles after a request");
      if (ack_read[0]) begin
        if (coef_rdata !== ack_word[0]) fail($sformatf("coef_rdata %h, expected %h", coef_rdata, ack_word[0]));
        holding   = 1'b1;
        held_word = ack_word[0];
      end
      acks_seen++;
      void'(ack_cycle.pop_front());
      void'(ack_read.pop_front());
      void'(ack_word.pop_front());
    end else begin
      if (coef_ack !== 1'b0) fail($sformatf("coef_ack is %b with no request due", coef_ack));
      if (holding && coef_rdata !== held_word)
        fail($sformatf("coef_rdata %h changed from the %h of the last read, with the slot disabled", coef_rdata, held_word));
    end

    // runs drained
    if (previous >= 0 && !run_done[previous] && t == run_end(previous)) finish_run(previous);
    if (current >= 0 && !run_done[current] && t == run_end(current)) finish_run(current);
  endtask

  always @(negedge core_clk) if (checking) check_cycle();

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Each step waits for a falling edge, where the checker has just run, and
  // drives what the slot registers at the next rising edge.
  task automatic step();
    @(negedge core_clk);
  endtask

  // pseudo-random words outside a run; markers only while disabled
  task automatic drive_filler(input bit marker);
    filler   = filler ^ (filler << 13);
    filler   = filler ^ (filler >> 17);
    filler   = filler ^ (filler << 5);
    in_i     = filler[11:0];
    in_q     = filler[27:16];
    in_frame = marker;
  endtask

  task automatic idle(input int steps);
    repeat (steps) begin
      step();
      drive_filler(!cfg_enable && (cycle % FILLER_MARKER == 0));
    end
  endtask

  // a soak run's words come from the same xorshift as the filler, seeded
  // by the plan, with a marker every SOAK_MARKER words
  task automatic drive_sample(input int run, input int n);
    logic [31:0] word;

    if (field(run, FIELD_SOAK_SEED) != 0) begin
      soak_state = soak_state ^ (soak_state << 13);
      soak_state = soak_state ^ (soak_state >> 17);
      soak_state = soak_state ^ (soak_state << 5);
      word = {7'd0, n % SOAK_MARKER == 0, soak_state[11:0], soak_state[27:16]};
    end else begin
      word = sample_data[2 * (field(run, FIELD_SAMPLE) + n)];
    end
    in_frame = word[24];
    in_i     = word[23:12];
    in_q     = word[11:0];
  endtask

  // rst_n falls inside a cycle, as an asynchronous reset does, and rises
  // at a falling edge; the top's register file clears cfg_enable with it
  task automatic reset_pulse(input int percent, input int run);
    @(posedge core_clk);
    #(period_ps * percent / 100);
    rst_n      = 1'b0;
    cfg_enable = 1'b0;
    holding    = 1'b0;
    ack_cycle.delete();
    ack_read.delete();
    ack_word.delete();
    if (run >= 0) begin
      run_reset[run] = cycle;
      run_early[run] = percent < 50;
    end
    resets++;
    idle(RESET_STEPS);
    rst_n = 1'b1;
  endtask

  // One request while disabled; a request marked for reset is cut by rst_n
  // in the cycle of its acknowledge. A held request stays on the port until
  // the next, and a held read leaves coef_wdata as it was, so that the
  // generator can make each request one bit away from the last.
  task automatic coefficient_access(input int index);
    logic [31:0] control;
    logic [31:0] data;

    control = coef_data[2 * index];
    data    = coef_data[2 * index + 1];
    step();
    drive_filler(1'b0);
    coef_req   = 1'b1;
    coef_write = control[OP_WRITE];
    coef_addr  = control[7:0];
    if (control[OP_WRITE]) coef_wdata = data;
    else if (!control[OP_HOLD]) coef_wdata = filler;
    if (control[OP_HOLD]) held++;
    ack_cycle.push_back(cycle + ACK_DELAY);
    ack_read.push_back(!control[OP_WRITE]);
    ack_word.push_back(data);

    step();
    drive_filler(1'b0);
    coef_req = 1'b0;
    if (!control[OP_HOLD]) begin
      coef_write = 1'b0;
      coef_addr  = filler[7:0];
      coef_wdata = filler;
    end

    if (control[OP_RESET]) begin
      step();
      drive_filler(1'b0);
      reset_pulse(30, -1);
      idle(2);
    end
  endtask

  // The slot must ignore a request while enabled: the checker fails on any
  // acknowledge that no accepted request has made due.
  task automatic refused_request(input bit request, input bit write, input int address);
    coef_req   = request;
    coef_write = request && write;
    coef_addr  = 8'(address);
    coef_wdata = request ? ~filler : filler;
    if (request) refused++;
  endtask

  task automatic run_slot(input int run);
    int lead;
    int length;

    driving = run;
    lead    = field(run, FIELD_LEAD);
    length  = field(run, FIELD_LENGTH);

    // coefficient words while disabled
    for (int k = 0; k < field(run, FIELD_OP_COUNT); k++) coefficient_access(field(run, FIELD_OP_START) + k);

    // settings, with a marker just before the enable; a lead of -1 keeps
    // the last run's settings and enables right after its stop, so that the
    // enable register is low for one cycle alone. Flip masks put the steps
    // one bit away for a cycle before, so that a settings register that
    // missed a one-bit change would run on the wrong step.
    if (field(run, FIELD_DOWN_FLIP) != 0 || field(run, FIELD_UP_FLIP) != 0) begin
      if (lead < 0) fail("bench: a run at once with flipped steps");
      step();
      drive_filler(1'b0);
      cfg_down_freq = plan_data[run * PLAN_FIELDS + FIELD_DOWN_FREQ] ^ plan_data[run * PLAN_FIELDS + FIELD_DOWN_FLIP];
      cfg_up_freq   = plan_data[run * PLAN_FIELDS + FIELD_UP_FREQ] ^ plan_data[run * PLAN_FIELDS + FIELD_UP_FLIP];
      flipped++;
    end
    if (lead >= 0) begin
      step();
      drive_filler(1'b1);
      cfg_rate      = 5'(field(run, FIELD_RATE));
      cfg_down_freq = plan_data[run * PLAN_FIELDS + FIELD_DOWN_FREQ];
      cfg_up_freq   = plan_data[run * PLAN_FIELDS + FIELD_UP_FREQ];
    end else if (cfg_rate != 5'(field(run, FIELD_RATE)) || cfg_down_freq != plan_data[run * PLAN_FIELDS + FIELD_DOWN_FREQ] ||
                 cfg_up_freq != plan_data[run * PLAN_FIELDS + FIELD_UP_FREQ] || field(run, FIELD_OP_COUNT) != 0) begin
      fail("bench: a run at once needs the last run's settings");
    end

    // enable, then x[0] after the lead; a long lead carries a refused write
    step();
    cfg_enable = 1'b1;
    if (lead > 0) begin
      drive_filler(1'b0);
      for (int k = 1; k < lead; k++) begin
        step();
        drive_filler(1'b0);
        refused_request(k == 1 && lead >= 3, 1'b1, 0);
      end
      step();
      refused_request(1'b0, 1'b0, 0);
    end
    previous        = current;
    current         = run;
    run_c0[run]     = cycle + 1;
    run_hash[run]   = 32'h811C_9DC5;
    run_hashed[run] = 0;
    soak_state      = plan_data[run * PLAN_FIELDS + FIELD_SOAK_SEED];
    drive_sample(run, 0);

    // traffic, with a refused write and read of a tap in use halfway
    for (int n = 1; n < length; n++) begin
      step();
      drive_sample(run, n);
      refused_request(n == length / 2 || n == length / 2 + 2, n == length / 2, n % (2 * field(run, FIELD_RATE)));
    end
    refused_request(1'b0, 1'b0, 0);

    // end in traffic
    step();
    if (field(run, FIELD_END) == END_STOP) begin
      cfg_enable = 1'b0;
      drive_filler(1'b1);
      run_stop[run] = cycle + 1;
    end else begin
      drive_filler(1'b0);
      reset_pulse(field(run, FIELD_RESET_PHASE), run);
    end
    idle(field(run, FIELD_GAP));
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    int last_run;

    if ($value$plusargs("part=%d", part)) ;
    foreach (plan_data[k]) plan_data[k] = '0;
    foreach (coef_data[k]) coef_data[k] = '0;
    foreach (sample_data[k]) sample_data[k] = '0;
    foreach (clip_data[k]) clip_data[k] = '0;
    foreach (hash_data[k]) hash_data[k] = '0;
    $readmemh(PLAN_FILE, plan_data);
    $readmemh(COEF_FILE, coef_data);
    $readmemh(SAMPLE_FILE, sample_data);
    $readmemh(CLIP_FILE, clip_data);
    $readmemh(HASH_FILE, hash_data);
    while (run_count < MAX_RUNS && field(run_count, FIELD_PART) > 0) run_count++;
    if (run_count == 0) fail("bench: no runs in the plan");

    foreach (run_c0[r]) begin
      run_c0[r]    = -1;
      run_stop[r]  = -1;
      run_reset[r] = -1;
      run_first[r] = -1;
    end

    // reset at start, as an edge so that every reset flop sees it
    #1 rst_n = 1'b0;
    step();
    checking = 1'b1;
    idle(RESET_STEPS);
    rst_n = 1'b1;
    idle(4);

    // the runs of the part, in order
    last_run = -1;
    for (int r = 0; r < run_count; r++) begin
      if (part != 0 && field(r, FIELD_PART) != part) continue;
      if (field(r, FIELD_RATE) < 2 || field(r, FIELD_RATE) > 16) fail("bench: plan has a rate outside 2 to 16");
      if (field(r, FIELD_FIRST) < 5 * field(r, FIELD_RATE) - 1) fail("bench: plan has an output before e[0]");
      if (field(r, FIELD_SOAK_SEED) != 0 && field(r, FIELD_HASH_COUNT) != field(r, FIELD_LENGTH) + ZERO_LAG - D_SLOT)
        fail("bench: plan hashes another count of soak outputs");
      run_slot(r);
      last_run = r;
    end
    if (last_run < 0) fail($sformatf("bench: no runs in part %0d", part));
    idle(D_SLOT);
    for (int r = 0; r < run_count; r++)
      if (run_c0[r] >= 0 && !run_done[r]) fail($sformatf("bench: run %0d never drained", r));

    $display("SUMMARY slot_rate part %0d: %0d runs at %0d rates, %0d output cycles compared and %0d hashed, %0d nonzero, %0d cycles of stat_clip, %0d acknowledges, %0d requests held, %0d requests refused, %0d runs one bit from the steps before, %0d resets",
             part, runs_done, rates_run.num(), cycles_compared, cycles_hashed, nonzero_outputs, clip_cycles, acks_seen,
             held, refused, flipped, resets);
    $display("BENCH PASS");
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin : watchdog
    #1;
    #(period_ps * WATCHDOG);
    fail($sformatf("watchdog: no end after %0d core cycles", WATCHDOG));
  end

endmodule
