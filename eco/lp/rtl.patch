# ==========================================================================
# rtl.patch: clock gating of the slot, low-power revision
# ==========================================================================
# Applied after release 2.1's patches. Registers that load only with a
# sample, a valid word or a changed input are clocked through clock gates,
# as in the single-port derivative: the CIC combs (each comb's last word
# cleared once in the first idle cycle after a run or a reset) and output
# words, the interpolating filter's output, the phase accumulators at
# rest, the coefficient word, the settings and the coefficient request.
# Beyond those, the datapath's registers, which load in every cycle, clock
# only during a run, for a few cycles after it, after a coefficient read
# and after reset, when they would load what they hold; the input
# registers clock while cfg_enable is high. Every gate is held open by
# scan_en and serves at most 64 registers.
--- a/rtl/cic_decimator.sv
+++ b/rtl/cic_decimator.sv
@@ -7,6 +7,8 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic               active,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
@@ -96,6 +98,21 @@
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
@@ -119,6 +136,20 @@
   assign channel_in[0] = in_i;
   assign channel_in[1] = in_q;
 
+  // The integrators clock with the slot's datapath: outside it their
+  // input is zero and each holds zero. One gate a stage serves both
+  // channels.
+  logic [ORDER:1] integrator_clk;
+
+  for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_integrator_gate
+    clock_gate u_integrator_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (test_enable),
+      .gated_clk   (integrator_clk[stage])
+    );
+  end
+
   for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
     // stage values at full scale, the pruned bits held as zeros
     /* verilator lint_off UNUSEDSIGNAL */
@@ -134,7 +165,7 @@
 
       logic [STAGE_WIDTH-1:0] total;
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge integrator_clk[stage]) begin
         total <= (integrator_valid[stage] ? total : '0) + scaled[stage-1][WIDTH-1:discard(stage)];
       end
 
@@ -153,16 +184,33 @@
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
 
@@ -185,7 +233,16 @@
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
@@ -7,6 +7,8 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic               active,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
@@ -57,6 +59,21 @@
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
@@ -77,6 +94,28 @@
   assign channel_in[0] = in_i;
   assign channel_in[1] = in_q;
 
+  // The integrators and the output clock with the slot's datapath:
+  // outside it the integrators' input is zero and each holds zero. One
+  // gate a stage serves both channels.
+  logic [ORDER:1] integrator_clk;
+  logic           output_clk;
+
+  for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_integrator_gate
+    clock_gate u_integrator_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (test_enable),
+      .gated_clk   (integrator_clk[stage])
+    );
+  end
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (active),
+    .test_enable (test_enable),
+    .gated_clk   (output_clk)
+  );
+
   for (genvar channel = 0; channel < 2; channel++) begin : gen_channel
     // comb k grows by one bit, so 16 + k bits hold it without wrapping
     /* verilator lint_off UNUSEDSIGNAL */
@@ -95,16 +134,33 @@
 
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
 
@@ -118,7 +174,7 @@
     for (genvar stage = 1; stage <= ORDER; stage++) begin : gen_integrator
       logic [WIDTH-1:0] total;
 
-      always_ff @(posedge clk) begin
+      always_ff @(posedge integrator_clk[stage]) begin
         total <= (run ? total : '0) + integrator_value[stage-1];
       end
 
@@ -143,7 +199,7 @@
   assign clip_q = channel_clip[1];
 
   // output register
-  always_ff @(posedge clk) begin
+  always_ff @(posedge output_clk) begin
     out_i <= channel_out[0];
     out_q <= channel_out[1];
   end
--- a/rtl/complex_mixer.sv
+++ b/rtl/complex_mixer.sv
@@ -8,6 +8,8 @@
   parameter bit UP          = 1'b0
 ) (
   input  logic                          clk,
+  input  logic                          test_enable,
+  input  logic                          active,
   input  logic                          clear,
   input  logic signed [INPUT_WIDTH-1:0] in_i,
   input  logic signed [INPUT_WIDTH-1:0] in_q,
@@ -33,10 +35,35 @@
   logic                            clip_i;
   logic                            clip_q;
 
+  // The registers clock with the slot's datapath: outside it the inputs
+  // rest, so each register already holds what it would load. One gate
+  // serves at most 64 registers.
+  logic [1:0] product_clk;
+  logic       output_clk;
+
+  for (genvar pair = 0; pair < 2; pair++) begin : gen_product_gate
+    clock_gate u_product_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (test_enable),
+      .gated_clk   (product_clk[pair])
+    );
+  end
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (active),
+    .test_enable (test_enable),
+    .gated_clk   (output_clk)
+  );
+
   // products
-  always_ff @(posedge clk) begin
+  always_ff @(posedge product_clk[0]) begin
     product_ic <= PRODUCT_WIDTH'(in_i) * PRODUCT_WIDTH'(cosine);
     product_qs <= PRODUCT_WIDTH'(in_q) * PRODUCT_WIDTH'(sine);
+  end
+
+  always_ff @(posedge product_clk[1]) begin
     product_qc <= PRODUCT_WIDTH'(in_q) * PRODUCT_WIDTH'(cosine);
     product_is <= PRODUCT_WIDTH'(in_i) * PRODUCT_WIDTH'(sine);
   end
@@ -71,7 +98,7 @@
   );
 
   // output register
-  always_ff @(posedge clk) begin
+  always_ff @(posedge output_clk) begin
     if (clear) begin
       out_i <= '0;
       out_q <= '0;
--- a/rtl/fir_decimator.sv
+++ b/rtl/fir_decimator.sv
@@ -5,6 +5,8 @@
 module fir_decimator (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic               active,
   input  logic               input_run,
   input  logic               run,
   input  logic         [4:0] rate,
@@ -110,12 +112,35 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The multiply-accumulate clocks with the slot's datapath: outside it
+  // no word is read, so the samples, products and totals hold zero. One
+  // gate serves at most 64 registers.
+  logic [3:0] mac_clk;
+
+  for (genvar group = 0; group < 4; group++) begin : gen_mac_gate
+    clock_gate u_mac_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (test_enable),
+      .gated_clk   (mac_clk[group])
+    );
+  end
+
+  always_ff @(posedge mac_clk[0]) begin
     sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
     sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
+  end
+
+  always_ff @(posedge mac_clk[1]) begin
     product_i <= 32'(sample_i) * 32'(tap);
     product_q <= 32'(sample_q) * 32'(tap);
+  end
+
+  always_ff @(posedge mac_clk[2]) begin
     total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
+  end
+
+  always_ff @(posedge mac_clk[3]) begin
     total_q   <= (first_pipe[3] ? 37'sd0 : total_q) + 37'(product_q);
   end
 
--- a/rtl/fir_interpolator.sv
+++ b/rtl/fir_interpolator.sv
@@ -7,6 +7,8 @@
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic               active,
   input  logic               run,
   input  logic         [4:0] rate,
   input  logic signed [15:0] in_i,
@@ -106,7 +108,23 @@
   logic                clip_q;
 
   // the tap of cycle k reaches the multiplier with the sample of cycle k
-  always_ff @(posedge clk) begin
+  // The tap delay and the multiply-accumulate clock with the slot's
+  // datapath, which also stays on for a while after each read of the
+  // coefficient memory, so that the delay takes up a coefficient word read
+  // while the slot is stopped. Outside it no word is read, so the samples,
+  // products and totals hold zero. One gate serves at most 64 registers.
+  logic [4:0] mac_clk;
+
+  for (genvar group = 0; group < 5; group++) begin : gen_mac_gate
+    clock_gate u_mac_gate (
+      .clk         (clk),
+      .enable      (active),
+      .test_enable (test_enable),
+      .gated_clk   (mac_clk[group])
+    );
+  end
+
+  always_ff @(posedge mac_clk[4]) begin
     tap_pipe[0] <= tap;
     for (int stage = 1; stage < TAP_DELAY; stage++) begin
       tap_pipe[stage] <= tap_pipe[stage-1];
@@ -125,12 +143,21 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge mac_clk[0]) begin
     sample_i  <= read_valid_pipe ? $signed(state_read_data[15:0])  : 16'sd0;
     sample_q  <= read_valid_pipe ? $signed(state_read_data[31:16]) : 16'sd0;
+  end
+
+  always_ff @(posedge mac_clk[1]) begin
     product_i <= 32'(sample_i) * 32'(tap_pipe[TAP_DELAY-1]);
     product_q <= 32'(sample_q) * 32'(tap_pipe[TAP_DELAY-1]);
+  end
+
+  always_ff @(posedge mac_clk[2]) begin
     total_i   <= (first_pipe[3] ? 37'sd0 : total_i) + 37'(product_i);
+  end
+
+  always_ff @(posedge mac_clk[3]) begin
     total_q   <= (first_pipe[3] ? 37'sd0 : total_q) + 37'(product_q);
   end
 
@@ -158,7 +185,16 @@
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
@@ -4,6 +4,9 @@
 
 module nco (
   input  logic               clk,
+  input  logic               rst_n,
+  input  logic               test_enable,
+  input  logic               active,
   input  logic               advance,
   input  logic        [31:0] step,
   output logic signed [14:0] cosine,
@@ -20,7 +23,18 @@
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
@@ -37,7 +51,18 @@
   assign sine_magnitude   = dcss_tables_pkg::QUARTER_SINE[sine_address];
   assign cosine_magnitude = dcss_tables_pkg::QUARTER_SINE[cosine_address];
 
-  always_ff @(posedge clk) begin
+  // The words follow the phase; they clock with the slot's datapath,
+  // which stays on while the phase can still move.
+  logic word_clk;
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (active),
+    .test_enable (test_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
     sine   <= sine_negative   ? -$signed({1'b0, sine_magnitude})   : $signed({1'b0, sine_magnitude});
     cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
   end
--- a/rtl/slot.sv
+++ b/rtl/slot.sv
@@ -47,6 +47,10 @@
   localparam int FILTER_START       = LATENCY - 12 - 2 * CIC_ORDER;
   localparam int INTERPOLATOR_START = FILTER_START + TAP_DELAY;
   localparam int UP_START           = LATENCY - 3;
+  // Cycles that the datapath keeps its clock after a run, a coefficient
+  // read or a reset: more than its path from the run flags to rest (the
+  // lockstep bench against release 2.1's slot fails with 5 or fewer)
+  localparam int SETTLE             = 15;
 
   // scan chains are stitched in the layout
   assign scan_out = '0;
@@ -66,11 +70,49 @@
   logic         [7:0] coef_address;
   logic        [31:0] coef_write_data;
 
-  always_ff @(posedge core_clk) begin
-    in_i_reg        <= in_i;
-    in_q_reg        <= in_q;
-    down_freq       <= cfg_down_freq;
-    up_freq         <= cfg_up_freq;
+  // The input registers clock while cfg_enable is high, and in reset: a
+  // run starts only in a cycle after one in which cfg_enable was high, and
+  // only then is the word that they hold read.
+  logic input_clk;
+
+  clock_gate u_input_gate (
+    .clk         (core_clk),
+    .enable      (cfg_enable || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (input_clk)
+  );
+
+  always_ff @(posedge input_clk) begin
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
@@ -128,6 +170,32 @@
   assign stat_running = running;
 
   // ==========================================================================
+  // Datapath clock
+  // ==========================================================================
+  // The datapath's registers load in every cycle of a run. Outside a run
+  // the run flags are low and every datapath input rests, so within a few
+  // cycles each register holds what it loads. Their clock gates open in
+  // each cycle of a run, for SETTLE cycles after it and after each read of
+  // the coefficient memory, whose word feeds the interpolating filter's tap
+  // delay, and in reset and for SETTLE cycles after it, so that a reset
+  // shorter than the datapath still leaves every register at rest.
+  logic       coef_read_pending;
+  logic [3:0] settle;
+  logic       active;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      settle <= 4'(SETTLE);
+    end else if (starting || coef_read_pending) begin
+      settle <= 4'(SETTLE);
+    end else if (settle != '0) begin
+      settle <= settle - 4'd1;
+    end
+  end
+
+  assign active = starting || (settle != '0) || !rst_n;
+
+  // ==========================================================================
   // Down mixer
   // ==========================================================================
   logic signed [11:0] x_i;
@@ -141,17 +209,29 @@
   // Words before x[0] enter as zero. The phase steps with the next state of
   // running, so it is zero in the cycle of x[0] even when a marker restarts
   // the slot in the cycle after cfg_enable was low.
-  always_ff @(posedge core_clk) begin
+  logic x_clk;
+
+  clock_gate u_x_gate (
+    .clk         (core_clk),
+    .enable      (active),
+    .test_enable (scan_en),
+    .gated_clk   (x_clk)
+  );
+
+  always_ff @(posedge x_clk) begin
     x_i <= starting ? in_i_reg : 12'sd0;
     x_q <= starting ? in_q_reg : 12'sd0;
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
+    .active      (active),
+    .advance     (starting),
+    .step        (down_freq),
+    .cosine      (down_cosine),
+    .sine        (down_sine)
   );
 
   complex_mixer #(
@@ -159,8 +239,10 @@
     .SHIFT       (10),
     .UP          (1'b0)
   ) u_down_mixer (
-    .clk    (core_clk),
-    .clear  (1'b0),
+    .clk         (core_clk),
+    .test_enable (scan_en),
+    .active      (active),
+    .clear       (1'b0),
     .in_i   (x_i),
     .in_q   (x_q),
     .cosine (down_cosine),
@@ -181,16 +263,18 @@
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
+    .active      (active),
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
@@ -204,7 +288,6 @@
   logic  [4:0] frame_cycle;
   logic  [7:0] coef_memory_address;
   logic [31:0] coef_read_data;
-  logic        coef_read_pending;
   logic        coef_access_pending;
   logic [31:0] coef_word;
 
@@ -236,10 +319,17 @@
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
@@ -271,6 +361,8 @@
   fir_decimator u_fir_decimator (
     .clk                 (core_clk),
     .rst_n               (rst_n),
+    .test_enable         (scan_en),
+    .active              (active),
     .input_run           (decimator_run),
     .run                 (filter_run),
     .rate                (rate),
@@ -320,6 +412,8 @@
   ) u_fir_interpolator (
     .clk                 (core_clk),
     .rst_n               (rst_n),
+    .test_enable         (scan_en),
+    .active              (active),
     .run                 (interpolator_run),
     .rate                (rate),
     .in_i                (filtered_i),
@@ -348,16 +442,18 @@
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
+    .active      (active),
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
@@ -368,11 +464,14 @@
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
+    .active      (active),
+    .advance     (up_run),
+    .step        (up_freq),
+    .cosine      (up_cosine),
+    .sine        (up_sine)
   );
 
   // the output register stays zero until the first samples of the run
@@ -381,8 +480,10 @@
     .SHIFT       (13),
     .UP          (1'b1)
   ) u_up_mixer (
-    .clk    (core_clk),
-    .clear  (!up_run),
+    .clk         (core_clk),
+    .test_enable (scan_en),
+    .active      (active),
+    .clear       (!up_run),
     .in_i   (upsampled_i),
     .in_q   (upsampled_q),
     .cosine (up_cosine),
