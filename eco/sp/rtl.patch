# ==========================================================================
# rtl.patch: filter state memories on one port
# ==========================================================================
# Applied after release 2.1's patches. u_dec_state and u_int_state become
# single-port macros. The decimating filter replays two words a frame from
# registers and holds each sample until a cycle without a read; the
# interpolating filter takes its newest word from the register that also
# writes it. The single-port wrapper stops a simulation in which a read
# and a write meet. Registers that load only with a sample, a valid word
# or a changed input are clocked through clock gates: the CIC combs and
# output words, the interpolating filter's output, the phase accumulators
# at rest, the coefficient word, the settings and the coefficient request.
--- a/rtl/cic_decimator.sv
+++ b/rtl/cic_decimator.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
@@ -96,6 +97,21 @@
     end
   end
 
+  // The combs hold their registers between samples. Each comb's last word
+  // clears once, in the first idle cycle after a run or a reset.
+  logic idle_cleared;
+  logic idle_clear;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_cleared <= 1'b0;
+    end else begin
+      idle_cleared <= !run;
+    end
+  end
+
+  assign idle_clear = !run && !idle_cleared;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       comb_valid <= '0;
@@ -153,16 +169,33 @@
       assign enable = (stage == ORDER + 1) ? sample : comb_valid[stage-ORDER-1];
       assign step   = scaled[stage-1][WIDTH-1:discard(stage)];
 
-      always_ff @(posedge clk) begin
+      logic                   previous_clk;
+      logic                   difference_clk;
+
+      clock_gate u_previous_gate (
+        .clk         (clk),
+        .enable      (enable || idle_clear),
+        .test_enable (test_enable),
+        .gated_clk   (previous_clk)
+      );
+
+      clock_gate u_difference_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (difference_clk)
+      );
+
+      always_ff @(posedge previous_clk) begin
         if (!run) begin
           previous <= '0;
-        end else if (enable) begin
+        end else begin
           previous <= step;
         end
       end
 
-      // read only in the cycle after enable, so it needs no hold
-      always_ff @(posedge clk) begin
+      // read only in the cycle after enable
+      always_ff @(posedge difference_clk) begin
         difference <= step - previous;
       end
 
@@ -185,7 +218,16 @@
   assign clip_q = channel_clip[1];
 
   // written to the delay line in the cycle of out_valid alone
-  always_ff @(posedge clk) begin
+  logic output_clk;
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (comb_valid[ORDER]),
+    .test_enable (test_enable),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     out_i <= channel_out[0];
     out_q <= channel_out[1];
   end
--- a/rtl/cic_interpolator.sv
+++ b/rtl/cic_interpolator.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
@@ -57,6 +58,21 @@
     output_shift <= OUTPUT_SHIFT[rate];
   end
 
+  // The combs hold their registers between samples. Each comb's last word
+  // clears once, in the first idle cycle after a run or a reset.
+  logic idle_cleared;
+  logic idle_clear;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      idle_cleared <= 1'b0;
+    end else begin
+      idle_cleared <= !run;
+    end
+  end
+
+  assign idle_clear = !run && !idle_cleared;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       comb_valid <= '0;
@@ -95,16 +111,33 @@
 
       assign enable = (stage == 1) ? in_valid : comb_valid[stage-1];
 
-      always_ff @(posedge clk) begin
+      logic                        previous_clk;
+      logic                        difference_clk;
+
+      clock_gate u_previous_gate (
+        .clk         (clk),
+        .enable      (enable || idle_clear),
+        .test_enable (test_enable),
+        .gated_clk   (previous_clk)
+      );
+
+      clock_gate u_difference_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (difference_clk)
+      );
+
+      always_ff @(posedge previous_clk) begin
         if (!run) begin
           previous <= '0;
-        end else if (enable) begin
+        end else begin
           previous <= comb_value[stage-1][16+stage-2:0];
         end
       end
 
-      // read only in the cycle after enable, so it needs no hold
-      always_ff @(posedge clk) begin
+      // read only in the cycle after enable
+      always_ff @(posedge difference_clk) begin
         difference <= (16+stage)'($signed(comb_value[stage-1][16+stage-2:0])) - (16+stage)'(previous);
       end
 
--- a/rtl/fir_decimator.sv
+++ b/rtl/fir_decimator.sv
@@ -2,9 +2,12 @@
 // fir_decimator.sv: decimate-by-two channel filter, one MAC per cycle
 // ==========================================================================
 
-module fir_decimator (
+module fir_decimator #(
+  parameter int SAMPLE_LEAD = 12
+) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
   input  logic               input_run,
   input  logic               run,
   input  logic         [4:0] rate,
@@ -13,11 +16,11 @@
   input  logic               in_valid,
   input  logic signed [15:0] tap,
   output logic         [4:0] frame_cycle,
-  output logic               state_write_enable,
-  output logic         [7:0] state_write_address,
+  output logic               state_enable,
+  output logic               state_write,
+  output logic               state_read,
+  output logic         [7:0] state_address,
   output logic        [31:0] state_write_data,
-  output logic               state_read_enable,
-  output logic         [7:0] state_read_address,
   input  logic        [31:0] state_read_data,
   output logic signed [15:0] out_i,
   output logic signed [15:0] out_q,
@@ -26,25 +29,88 @@
 );
 
   // ========================================================================
+  // Replay cycles
+  // ========================================================================
+  // The state memory has one port. In two cycles of each frame the word
+  // comes from a register that kept it from two cycles earlier in the
+  // previous frame, and those cycles are free for the two writes of the
+  // frame. Each replay cycle follows the arrival of a sample, so that one
+  // held word suffices from R = 3 and two at R = 2. A sample arrives
+  // SAMPLE_LEAD + 1 cycles before the first cycle of the frame that first
+  // reads it.
+  function automatic logic [31:0][9:0] replay_table();
+    logic [31:0][9:0] table_value;
+    for (int entry = 0; entry < 32; entry++) begin
+      int length;
+      int first;
+      int second;
+      length = entry < 2 ? 4 : (entry > 16 ? 32 : 2 * entry);
+      first  = ((length / 2 - SAMPLE_LEAD) % length + length) % length;
+      second = ((0 - SAMPLE_LEAD) % length + length) % length;
+      first  = first < 2 ? 2 : first;
+      second = second < 2 ? 2 : second;
+      second = second == first ? first + 1 : second;
+      table_value[entry] = {5'(second), 5'(first)};
+    end
+    return table_value;
+  endfunction
+
+  localparam logic [31:0][9:0] REPLAY = replay_table();
+
+  // ========================================================================
   // Delay line write side
   // ========================================================================
   // c[i] goes to address i mod 256. The count clears with the run of the
-  // decimator, so that no late word of a run moves the next one.
-  logic [7:0] write_count;
+  // decimator, so that no late word of a run moves the next one. Each
+  // sample waits in one of two held words until a cycle without a read.
+  logic  [7:0] write_count;
+  logic        load_entry;
+  logic        store_entry;
+  logic  [1:0] pending;
+  logic        store;
+  wire  [1:0][31:0] held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_count <= '0;
+      load_entry  <= 1'b0;
+      store_entry <= 1'b0;
+      pending     <= '0;
     end else if (!input_run) begin
       write_count <= '0;
-    end else if (in_valid) begin
-      write_count <= write_count + 8'd1;
+      load_entry  <= 1'b0;
+      store_entry <= 1'b0;
+      pending     <= '0;
+    end else begin
+      if (in_valid) begin
+        write_count <= write_count + 8'd1;
+        load_entry  <= !load_entry;
+      end
+      if (store) begin
+        store_entry <= !store_entry;
+      end
+      pending <= pending + 2'(in_valid) - 2'(store);
     end
   end
 
-  assign state_write_enable  = in_valid;
-  assign state_write_address = write_count;
-  assign state_write_data    = {in_q, in_i};
+  for (genvar entry = 0; entry < 2; entry++) begin : gen_held
+    logic held_clk;
+
+    clock_gate u_held_gate (
+      .clk         (clk),
+      .enable      (in_valid && (load_entry == 1'(entry))),
+      .test_enable (test_enable),
+      .gated_clk   (held_clk)
+    );
+
+    logic [31:0] word;
+
+    always_ff @(posedge held_clk) begin
+      word <= {in_q, in_i};
+    end
+
+    assign held[entry] = word;
+  end
 
   // ========================================================================
   // Frame schedule
@@ -56,6 +122,10 @@
   logic [5:0] written;
   logic       frame_end;
   logic       read_valid;
+  logic [1:0][4:0] replay_cycle;
+  logic [1:0] replay;
+  logic [1:0] capture;
+  logic       memory_read;
 
   assign frame_end = run && (cycle == 5'(2 * rate - 6'd1));
 
@@ -77,17 +147,35 @@
     end
   end
 
-  assign frame_cycle        = cycle;
-  assign read_valid         = run && ({1'b0, cycle} < written);
-  assign state_read_enable  = read_valid;
-  assign state_read_address = newest - 8'(cycle);
+  assign replay_cycle[0] = REPLAY[rate][4:0];
+  assign replay_cycle[1] = REPLAY[rate][9:5];
+
+  for (genvar stream = 0; stream < 2; stream++) begin : gen_replay_flags
+    assign replay[stream]  = run && (cycle == replay_cycle[stream]);
+    assign capture[stream] = run && (cycle == replay_cycle[stream] - 5'd2);
+  end
+
+  assign frame_cycle = cycle;
+  assign read_valid  = run && ({1'b0, cycle} < written);
+  assign memory_read = read_valid && !(|replay);
+  assign store       = (pending != '0) && !memory_read;
+
+  assign state_enable     = memory_read || store;
+  assign state_write      = store;
+  assign state_read       = memory_read;
+  assign state_address    = memory_read ? newest - 8'(cycle) : write_count - 8'(pending);
+  assign state_write_data = held[store_entry];
 
   // ========================================================================
   // Multiply-accumulate
   // ========================================================================
   logic                read_valid_pipe;
+  logic          [1:0] replay_pipe;
+  logic          [1:0] capture_pipe;
   logic          [3:1] first_pipe;
   logic          [4:1] last_pipe;
+  logic         [31:0] selected;
+  wire     [1:0][31:0] kept;
   logic signed  [15:0] sample_i;
   logic signed  [15:0] sample_q;
   logic signed  [31:0] product_i;
@@ -101,18 +189,66 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_valid_pipe <= 1'b0;
+      replay_pipe     <= '0;
+      capture_pipe    <= '0;
       first_pipe      <= '0;
       last_pipe       <= '0;
     end else begin
       read_valid_pipe <= read_valid;
+      replay_pipe     <= replay;
+      capture_pipe    <= capture;
       first_pipe      <= {first_pipe[2:1], cycle == 5'd0};
       last_pipe       <= run ? {last_pipe[3:1], frame_end} : '0;
     end
   end
 
+  // ========================================================================
+  // Replayed words
+  // ========================================================================
+  // A word is taken in the cycle after its read and moves to the replay
+  // register only after this frame's replay has used the one before it.
+  always_comb begin
+    selected = state_read_data;
+    for (int stream = 0; stream < 2; stream++) begin
+      if (replay_pipe[stream]) selected = kept[stream];
+    end
+  end
+
+  for (genvar stream = 0; stream < 2; stream++) begin : gen_replay
+    logic taken_clk;
+    logic kept_clk;
+
+    clock_gate u_taken_gate (
+      .clk         (clk),
+      .enable      (capture_pipe[stream]),
+      .test_enable (test_enable),
+      .gated_clk   (taken_clk)
+    );
+
+    clock_gate u_kept_gate (
+      .clk         (clk),
+      .enable      (replay_pipe[stream]),
+      .test_enable (test_enable),
+      .gated_clk   (kept_clk)
+    );
+
+    logic [31:0] taken_word;
+    logic [31:0] kept_word;
+
+    always_ff @(posedge taken_clk) begin
+      taken_word <= selected;
+    end
+
+    always_ff @(posedge kept_clk) begin
+      kept_word <= taken_word;
+    end
+
+    assign kept[stream] = kept_word;
+  end
+
   always_ff @(posedge clk) begin
-    sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
-    sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
+    sample_i  <= read_valid_pipe ? $signed(selected[15:0])  : 16'sd0;
+    sample_q  <= read_valid_pipe ? $signed(selected[31:16]) : 16'sd0;
     product_i <= 32'(sample_i) * 32'(tap);
     product_q <= 32'(sample_q) * 32'(tap);
     total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
--- a/rtl/fir_interpolator.sv
+++ b/rtl/fir_interpolator.sv
@@ -7,17 +7,18 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
   input  logic signed [15:0] in_q,
   input  logic               in_valid,
   input  logic signed [15:0] tap,
-  output logic               state_write_enable,
-  output logic         [7:0] state_write_address,
+  output logic               state_enable,
+  output logic               state_write,
+  output logic               state_read,
+  output logic         [7:0] state_address,
   output logic        [31:0] state_write_data,
-  output logic               state_read_enable,
-  output logic         [7:0] state_read_address,
   input  logic        [31:0] state_read_data,
   output logic signed [15:0] out_i,
   output logic signed [15:0] out_q,
@@ -28,22 +29,41 @@
   // ========================================================================
   // Delay line write side
   // ========================================================================
-  // The first frame of the decimating filter writes d[-1] = 0 to address 0
-  logic [7:0] write_count;
+  // The first frame of the decimating filter writes d[-1] = 0 to address 0.
+  // Each word arrives in the last cycle of a frame and is held as the
+  // newest word of the next one, which takes it from the register in its
+  // two reads and writes it to the memory in the first of them.
+  logic  [7:0] write_count;
+  logic        pending;
+  logic        store;
+  logic [31:0] newest_word;
+  logic        newest_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_count <= '0;
+      pending     <= 1'b0;
     end else if (!run) begin
       write_count <= '0;
-    end else if (in_valid) begin
-      write_count <= write_count + 8'd1;
+      pending     <= 1'b0;
+    end else begin
+      if (in_valid) begin
+        write_count <= write_count + 8'd1;
+      end
+      pending <= in_valid || (pending && !store);
     end
   end
 
-  assign state_write_enable  = in_valid;
-  assign state_write_address = write_count;
-  assign state_write_data    = {in_q, in_i};
+  clock_gate u_newest_gate (
+    .clk         (clk),
+    .enable      (in_valid),
+    .test_enable (test_enable),
+    .gated_clk   (newest_clk)
+  );
+
+  always_ff @(posedge newest_clk) begin
+    newest_word <= {in_q, in_i};
+  end
 
   // ========================================================================
   // Frame schedule
@@ -57,6 +77,8 @@
   logic [4:0] written;
   logic       half_end;
   logic       read_valid;
+  logic       replay;
+  logic       memory_read;
 
   assign half_end = run && (cycle == 4'(rate - 5'd1));
 
@@ -83,15 +105,24 @@
     end
   end
 
-  assign read_valid         = run && ({1'b0, cycle} < written);
-  assign state_read_enable  = read_valid;
-  assign state_read_address = newest - 8'(cycle);
+  assign read_valid  = run && ({1'b0, cycle} < written);
+  assign replay      = run && (cycle == '0);
+  assign memory_read = read_valid && !replay;
+  assign store       = pending && !memory_read;
+
+  assign state_enable     = memory_read || store;
+  assign state_write      = store;
+  assign state_read       = memory_read;
+  assign state_address    = memory_read ? newest - 8'(cycle) : write_count - 8'd1;
+  assign state_write_data = newest_word;
 
   // ========================================================================
   // Multiply-accumulate
   // ========================================================================
   logic signed  [15:0] tap_pipe [TAP_DELAY];
   logic                read_valid_pipe;
+  logic                replay_pipe;
+  logic         [31:0] selected;
   logic          [3:1] first_pipe;
   logic          [5:1] last_pipe;
   logic signed  [15:0] sample_i;
@@ -116,18 +147,22 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_valid_pipe <= 1'b0;
+      replay_pipe     <= 1'b0;
       first_pipe      <= '0;
       last_pipe       <= '0;
     end else begin
       read_valid_pipe <= read_valid;
+      replay_pipe     <= replay;
       first_pipe      <= {first_pipe[2:1], cycle == 4'd0};
       last_pipe       <= run ? {last_pipe[4:1], half_end} : '0;
     end
   end
 
+  assign selected = replay_pipe ? newest_word : state_read_data;
+
   always_ff @(posedge clk) begin
-    sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
-    sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
+    sample_i  <= read_valid_pipe ? $signed(selected[15:0])  : 16'sd0;
+    sample_q  <= read_valid_pipe ? $signed(selected[31:16]) : 16'sd0;
     product_i <= 32'(sample_i) * 32'(tap_pipe[TAP_DELAY-1]);
     product_q <= 32'(sample_q) * 32'(tap_pipe[TAP_DELAY-1]);
     total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
@@ -158,7 +193,16 @@
   );
 
   // the combs take it only in the cycle of out_valid
-  always_ff @(posedge clk) begin
+  logic output_clk;
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (last_pipe[4]),
+    .test_enable (test_enable),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
     out_i <= rounded_i;
     out_q <= rounded_q;
   end
--- a/rtl/nco.sv
+++ b/rtl/nco.sv
@@ -4,6 +4,8 @@
 
 module nco (
   input  logic               clk,
+  input  logic               rst_n,
+  input  logic               test_enable,
   input  logic               advance,
   input  logic        [31:0] step,
   output logic signed [14:0] cosine,
@@ -20,7 +22,18 @@
   logic        cosine_negative;
 
   // phase accumulator, zero until the first advance
-  always_ff @(posedge clk) begin
+  // The clock stops once the phase rests at zero, and runs in reset so
+  // that the phase starts known.
+  logic phase_clk;
+
+  clock_gate u_phase_gate (
+    .clk         (clk),
+    .enable      (advance || (phase != '0) || !rst_n),
+    .test_enable (test_enable),
+    .gated_clk   (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
     if (advance) begin
       phase <= phase + step;
     end else begin
--- a/rtl/slot.sv
+++ b/rtl/slot.sv
@@ -47,6 +47,7 @@
   localparam int FILTER_START       = LATENCY - 12 - 2 * CIC_ORDER;
   localparam int INTERPOLATOR_START = FILTER_START + TAP_DELAY;
   localparam int UP_START           = LATENCY - 3;
+  localparam int SAMPLE_LEAD        = FILTER_START - 4 - 2 * CIC_ORDER;
 
   // scan chains are stitched in the layout
   assign scan_out = '0;
@@ -67,10 +68,36 @@
   logic        [31:0] coef_write_data;
 
   always_ff @(posedge core_clk) begin
-    in_i_reg        <= in_i;
-    in_q_reg        <= in_q;
-    down_freq       <= cfg_down_freq;
-    up_freq         <= cfg_up_freq;
+    in_i_reg <= in_i;
+    in_q_reg <= in_q;
+  end
+
+  // The settings and the coefficient request are clocked only when their
+  // port differs from the register, which holds them as before, and in
+  // reset, so that no register starts unknown behind its gate.
+  logic settings_clk;
+  logic request_clk;
+
+  clock_gate u_settings_gate (
+    .clk         (core_clk),
+    .enable      (({cfg_down_freq, cfg_up_freq} != {down_freq, up_freq}) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (settings_clk)
+  );
+
+  clock_gate u_request_gate (
+    .clk         (core_clk),
+    .enable      (({coef_write, coef_addr, coef_wdata} != {coef_write_reg, coef_address, coef_write_data}) || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge settings_clk) begin
+    down_freq <= cfg_down_freq;
+    up_freq   <= cfg_up_freq;
+  end
+
+  always_ff @(posedge request_clk) begin
     coef_write_reg  <= coef_write;
     coef_address    <= coef_addr;
     coef_write_data <= coef_wdata;
@@ -147,11 +174,13 @@
   end
 
   nco u_down_nco (
-    .clk     (core_clk),
-    .advance (starting),
-    .step    (down_freq),
-    .cosine  (down_cosine),
-    .sine    (down_sine)
+    .clk         (core_clk),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .advance     (starting),
+    .step        (down_freq),
+    .cosine      (down_cosine),
+    .sine        (down_sine)
   );
 
   complex_mixer #(
@@ -181,16 +210,17 @@
   cic_decimator #(
     .ORDER (CIC_ORDER)
   ) u_cic_decimator (
-    .clk       (core_clk),
-    .rst_n     (rst_n),
-    .run       (decimator_run),
-    .rate      (rate),
-    .in_i      (mixed_i),
-    .in_q      (mixed_q),
-    .out_i     (decimated_i),
-    .out_q     (decimated_q),
-    .out_valid (decimated_valid),
-    .clip      (decimator_clip)
+    .clk         (core_clk),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .run         (decimator_run),
+    .rate        (rate),
+    .in_i        (mixed_i),
+    .in_q        (mixed_q),
+    .out_i       (decimated_i),
+    .out_q       (decimated_q),
+    .out_valid   (decimated_valid),
+    .clip        (decimator_clip)
   );
 
   // ==========================================================================
@@ -236,10 +266,17 @@
   end
 
   // the memory output register, shared by the filters and the read port
-  always_ff @(posedge core_clk) begin
-    if (coef_read_pending) begin
-      coef_word <= coef_read_data;
-    end
+  logic coef_word_clk;
+
+  clock_gate u_coef_word_gate (
+    .clk         (core_clk),
+    .enable      (coef_read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (coef_word_clk)
+  );
+
+  always_ff @(posedge coef_word_clk) begin
+    coef_word <= coef_read_data;
   end
 
   assign coef_rdata = coef_word;
@@ -247,30 +284,33 @@
   // ==========================================================================
   // Decimating filter
   // ==========================================================================
+  logic        decimator_state_enable;
   logic        decimator_state_write;
-  logic  [7:0] decimator_state_write_address;
-  logic [31:0] decimator_state_write_data;
   logic        decimator_state_read;
-  logic  [7:0] decimator_state_read_address;
+  logic  [7:0] decimator_state_address;
+  logic [31:0] decimator_state_write_data;
   logic [31:0] decimator_state_read_data;
   logic signed [15:0] filtered_i;
   logic signed [15:0] filtered_q;
   logic               filtered_valid;
   logic               filter_clip;
 
-  sram_2p_256x32 u_dec_state (
-    .clk           (core_clk),
-    .write_enable  (decimator_state_write),
-    .write_address (decimator_state_write_address),
-    .write_data    (decimator_state_write_data),
-    .read_enable   (decimator_state_read),
-    .read_address  (decimator_state_read_address),
-    .read_data     (decimator_state_read_data)
+  sram_1p_256x32 u_dec_state (
+    .clk        (core_clk),
+    .enable     (decimator_state_enable),
+    .write      (decimator_state_write),
+    .read       (decimator_state_read),
+    .address    (decimator_state_address),
+    .write_data (decimator_state_write_data),
+    .read_data  (decimator_state_read_data)
   );
 
-  fir_decimator u_fir_decimator (
+  fir_decimator #(
+    .SAMPLE_LEAD (SAMPLE_LEAD)
+  ) u_fir_decimator (
     .clk                 (core_clk),
     .rst_n               (rst_n),
+    .test_enable         (scan_en),
     .input_run           (decimator_run),
     .run                 (filter_run),
     .rate                (rate),
@@ -279,11 +319,11 @@
     .in_valid            (decimated_valid),
     .tap                 (coef_word[15:0]),
     .frame_cycle         (frame_cycle),
-    .state_write_enable  (decimator_state_write),
-    .state_write_address (decimator_state_write_address),
+    .state_enable        (decimator_state_enable),
+    .state_write         (decimator_state_write),
+    .state_read          (decimator_state_read),
+    .state_address       (decimator_state_address),
     .state_write_data    (decimator_state_write_data),
-    .state_read_enable   (decimator_state_read),
-    .state_read_address  (decimator_state_read_address),
     .state_read_data     (decimator_state_read_data),
     .out_i               (filtered_i),
     .out_q               (filtered_q),
@@ -294,25 +334,25 @@
   // ==========================================================================
   // Interpolating filter
   // ==========================================================================
+  logic        interpolator_state_enable;
   logic        interpolator_state_write;
-  logic  [7:0] interpolator_state_write_address;
-  logic [31:0] interpolator_state_write_data;
   logic        interpolator_state_read;
-  logic  [7:0] interpolator_state_read_address;
+  logic  [7:0] interpolator_state_address;
+  logic [31:0] interpolator_state_write_data;
   logic [31:0] interpolator_state_read_data;
   logic signed [15:0] shaped_i;
   logic signed [15:0] shaped_q;
   logic               shaped_valid;
   logic               shaping_clip;
 
-  sram_2p_256x32 u_int_state (
-    .clk           (core_clk),
-    .write_enable  (interpolator_state_write),
-    .write_address (interpolator_state_write_address),
-    .write_data    (interpolator_state_write_data),
-    .read_enable   (interpolator_state_read),
-    .read_address  (interpolator_state_read_address),
-    .read_data     (interpolator_state_read_data)
+  sram_1p_256x32 u_int_state (
+    .clk        (core_clk),
+    .enable     (interpolator_state_enable),
+    .write      (interpolator_state_write),
+    .read       (interpolator_state_read),
+    .address    (interpolator_state_address),
+    .write_data (interpolator_state_write_data),
+    .read_data  (interpolator_state_read_data)
   );
 
   fir_interpolator #(
@@ -320,17 +360,18 @@
   ) u_fir_interpolator (
     .clk                 (core_clk),
     .rst_n               (rst_n),
+    .test_enable         (scan_en),
     .run                 (interpolator_run),
     .rate                (rate),
     .in_i                (filtered_i),
     .in_q                (filtered_q),
     .in_valid            (filtered_valid),
     .tap                 (coef_word[31:16]),
-    .state_write_enable  (interpolator_state_write),
-    .state_write_address (interpolator_state_write_address),
+    .state_enable        (interpolator_state_enable),
+    .state_write         (interpolator_state_write),
+    .state_read          (interpolator_state_read),
+    .state_address       (interpolator_state_address),
     .state_write_data    (interpolator_state_write_data),
-    .state_read_enable   (interpolator_state_read),
-    .state_read_address  (interpolator_state_read_address),
     .state_read_data     (interpolator_state_read_data),
     .out_i               (shaped_i),
     .out_q               (shaped_q),
@@ -348,16 +389,17 @@
   cic_interpolator #(
     .ORDER (CIC_ORDER)
   ) u_cic_interpolator (
-    .clk      (core_clk),
-    .rst_n    (rst_n),
-    .run      (interpolator_run),
-    .rate     (rate),
-    .in_i     (shaped_i),
-    .in_q     (shaped_q),
-    .in_valid (shaped_valid),
-    .out_i    (upsampled_i),
-    .out_q    (upsampled_q),
-    .clip     (interpolator_clip)
+    .clk         (core_clk),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .run         (interpolator_run),
+    .rate        (rate),
+    .in_i        (shaped_i),
+    .in_q        (shaped_q),
+    .in_valid    (shaped_valid),
+    .out_i       (upsampled_i),
+    .out_q       (upsampled_q),
+    .clip        (interpolator_clip)
   );
 
   // ==========================================================================
@@ -368,11 +410,13 @@
   logic               up_clip;
 
   nco u_up_nco (
-    .clk     (core_clk),
-    .advance (up_run),
-    .step    (up_freq),
-    .cosine  (up_cosine),
-    .sine    (up_sine)
+    .clk         (core_clk),
+    .rst_n       (rst_n),
+    .test_enable (scan_en),
+    .advance     (up_run),
+    .step        (up_freq),
+    .cosine      (up_cosine),
+    .sine        (up_sine)
   );
 
   // the output register stays zero until the first samples of the run
--- a/rtl/sram_1p_256x32.sv
+++ b/rtl/sram_1p_256x32.sv
@@ -12,6 +12,12 @@
   output logic [31:0] read_data
 );
 
+  // A single port serves either a read or a write in a cycle
+  always_ff @(posedge clk) begin
+    assert (!(enable === 1'b1 && read !== 1'b0 && write !== 1'b0))
+      else $error("%m: read and write in the same cycle at address %0d", address);
+  end
+
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable),
