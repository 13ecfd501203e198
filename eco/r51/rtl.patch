# ==========================================================================
# rtl.patch: release 5.1, three mends of release 5.0
# ==========================================================================
# Applied after the low-power revision's patch. A lane is read into the
# crossbar from the cycle in which it comes up, so the word at frame
# position 1 reaches the slot after a group alignment or a join. A lane
# reset enters the lane's core side in step with core_clk; the lane's
# flags, late-marker term and crossbar read are disabled from the moment
# the reset falls, and its write side writes no entry while in reset. A
# coefficient access in the two cycles after cfg_enable falls, while the
# filters still run, takes the memory's address and read.
--- a/rtl/dcss.sv
+++ b/rtl/dcss.sv
@@ -56,7 +56,9 @@
   logic                    core_rst_n_sync;
   logic [3:0]              lane_rst_n_sync;
   logic [3:0]              lane_core_rst_n;
+  logic [3:0]              lane_core_release;
   logic [3:0]              lane_core_rst_n_sync;
+  logic [3:0]              lane_flag_enable;
 
   // lane buffers and alignment
   logic [3:0][15:0][24:0]  entries;
@@ -64,6 +66,7 @@
   logic [3:0][4:0]         write_gray;
   logic [3:0][3:0]         read_address;
   logic [3:0]              lane_up;
+  logic [3:0]              lane_read;
   logic [3:0]              lane_busy;
   logic [3:0]              unfit_set;
   logic [3:0]              slip_set;
@@ -144,7 +147,12 @@
     .sync_rst_n  (core_rst_n_sync)
   );
 
-  // the core side of a lane is also held while the core is in reset
+  // The core side of a lane is held with the core at once. A lane reset
+  // alone enters it two core cycles late, in step with core_clk, so that
+  // every register of the running core domain takes the clear in the same
+  // cycle. The write side clears its Gray pointer at once, so the lane's
+  // flags and its crossbar read are disabled as the reset falls, a core
+  // cycle or more before that clear can reach them.
   assign lane_core_rst_n[0] = lane0_rst_n && core_rst_n;
   assign lane_core_rst_n[1] = lane1_rst_n && core_rst_n;
   assign lane_core_rst_n[2] = lane2_rst_n && core_rst_n;
@@ -161,7 +169,21 @@
     .clk         (core_clk),
     .async_rst_n (lane_core_rst_n[0]),
     .test_mode   (test_mode),
-    .sync_rst_n  (lane_core_rst_n_sync[0])
+    .sync_rst_n  (lane_flag_enable[0])
+  );
+
+  sync_2ff u_lane0_core_release_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n_sync),
+    .d     (lane0_rst_n),
+    .q     (lane_core_release[0])
+  );
+
+  sg13g2_mux2_2 u_lane0_core_reset_bypass (
+    .A0 (lane_core_release[0]),
+    .A1 (lane_core_rst_n[0]),
+    .S  (test_mode),
+    .X  (lane_core_rst_n_sync[0])
   );
 
   reset_sync u_lane1_reset_sync (
@@ -175,7 +197,21 @@
     .clk         (core_clk),
     .async_rst_n (lane_core_rst_n[1]),
     .test_mode   (test_mode),
-    .sync_rst_n  (lane_core_rst_n_sync[1])
+    .sync_rst_n  (lane_flag_enable[1])
+  );
+
+  sync_2ff u_lane1_core_release_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n_sync),
+    .d     (lane1_rst_n),
+    .q     (lane_core_release[1])
+  );
+
+  sg13g2_mux2_2 u_lane1_core_reset_bypass (
+    .A0 (lane_core_release[1]),
+    .A1 (lane_core_rst_n[1]),
+    .S  (test_mode),
+    .X  (lane_core_rst_n_sync[1])
   );
 
   reset_sync u_lane2_reset_sync (
@@ -189,7 +225,21 @@
     .clk         (core_clk),
     .async_rst_n (lane_core_rst_n[2]),
     .test_mode   (test_mode),
-    .sync_rst_n  (lane_core_rst_n_sync[2])
+    .sync_rst_n  (lane_flag_enable[2])
+  );
+
+  sync_2ff u_lane2_core_release_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n_sync),
+    .d     (lane2_rst_n),
+    .q     (lane_core_release[2])
+  );
+
+  sg13g2_mux2_2 u_lane2_core_reset_bypass (
+    .A0 (lane_core_release[2]),
+    .A1 (lane_core_rst_n[2]),
+    .S  (test_mode),
+    .X  (lane_core_rst_n_sync[2])
   );
 
   reset_sync u_lane3_reset_sync (
@@ -203,7 +253,21 @@
     .clk         (core_clk),
     .async_rst_n (lane_core_rst_n[3]),
     .test_mode   (test_mode),
-    .sync_rst_n  (lane_core_rst_n_sync[3])
+    .sync_rst_n  (lane_flag_enable[3])
+  );
+
+  sync_2ff u_lane3_core_release_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n_sync),
+    .d     (lane3_rst_n),
+    .q     (lane_core_release[3])
+  );
+
+  sg13g2_mux2_2 u_lane3_core_reset_bypass (
+    .A0 (lane_core_release[3]),
+    .A1 (lane_core_rst_n[3]),
+    .S  (test_mode),
+    .X  (lane_core_rst_n_sync[3])
   );
 
   // ==========================================================================
@@ -272,6 +336,7 @@
     .clk          (core_clk),
     .rst_n        (core_rst_n_sync),
     .lane_rst_n   (lane_core_rst_n_sync),
+    .flag_enable  (lane_flag_enable),
     .write_gray   (write_gray),
     .entry_frame  (entry_frame),
     .lane_enable  (lane_enable),
@@ -280,6 +345,7 @@
     .frame_len    (frame_len),
     .read_address (read_address),
     .lane_up      (lane_up),
+    .lane_read    (lane_read),
     .lane_busy    (lane_busy),
     .unfit_set    (unfit_set),
     .slip_set     (slip_set),
@@ -291,7 +357,7 @@
     .rst_n        (core_rst_n_sync),
     .entries      (entries),
     .read_address (read_address),
-    .lane_up      (lane_up),
+    .lane_read    (lane_read),
     .slot_lane    (slot_lane),
     .select_word  (select_word)
   );
--- a/rtl/input_crossbar.sv
+++ b/rtl/input_crossbar.sv
@@ -7,31 +7,40 @@
   input  logic                  rst_n,
   input  logic [3:0][15:0][24:0] entries,
   input  logic [3:0][3:0]       read_address,
-  input  logic [3:0]            lane_up,
+  input  logic [3:0]            lane_read,
   input  logic [3:0][1:0]       slot_lane,
   output logic [3:0][24:0]      select_word
 );
 
   logic [3:0][24:0] lane_word;
   logic [3:0][24:0] select_q;
+  logic [3:0]       select_live_q;
 
-  // entry at each read pointer, zero while the lane is down
+  // entry at each read pointer
   for (genvar n = 0; n < 4; n++) begin : g_lane
-    assign lane_word[n] = lane_up[n] ? entries[n][read_address[n]] : '0;
+    assign lane_word[n] = entries[n][read_address[n]];
   end
 
-  // the select register is the buffer read: nothing else lies between
-  // the entries and it, so the path stays within its crossing bound
+  // The select register is the buffer read: nothing else lies between
+  // the entries and it, so the path stays within its crossing bound. A
+  // lane is read from the cycle in which it comes up, when its pointer
+  // stands on the word at frame position 1, and that term comes from the
+  // group release, so it is registered beside the word and the word is
+  // zeroed behind the register while its lane is down.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      select_q <= '0;
+      select_q      <= '0;
+      select_live_q <= '0;
     end else begin
       for (int s = 0; s < 4; s++) begin
-        select_q[s] <= lane_word[slot_lane[s]];
+        select_q[s]      <= lane_word[slot_lane[s]];
+        select_live_q[s] <= lane_read[slot_lane[s]];
       end
     end
   end
 
-  assign select_word = select_q;
+  for (genvar s = 0; s < 4; s++) begin : g_slot
+    assign select_word[s] = select_live_q[s] ? select_q[s] : '0;
+  end
 
 endmodule
--- a/rtl/lane_aligner.sv
+++ b/rtl/lane_aligner.sv
@@ -6,6 +6,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic [3:0]       lane_rst_n,
+  input  logic [3:0]       flag_enable,
   input  logic [3:0][4:0]  write_gray,
   input  logic [3:0][15:0] entry_frame,
   input  logic [3:0]       lane_enable,
@@ -14,6 +15,7 @@
   input  logic [15:0]      frame_len,
   output logic [3:0][3:0]  read_address,
   output logic [3:0]       lane_up,
+  output logic [3:0]       lane_read,
   output logic [3:0]       lane_busy,
   output logic [3:0]       unfit_set,
   output logic [3:0]       slip_set,
@@ -144,7 +146,7 @@
   // arrives that many words after the running lanes, and cannot join since
   // a frame is at least 16 words long. The register file may then realign
   // the group.
-  assign late_marker = any_up && (marker_found != '0) && (position_q != '0) && (position_q <= 16'(HOLD_MAX));
+  assign late_marker = any_up && ((marker_found & flag_enable) != '0) && (position_q != '0) && (position_q <= 16'(HOLD_MAX));
 
   // ==========================================================================
   // Lane read state, each on its own core-side lane reset
@@ -335,10 +337,11 @@
     // lane outputs
     assign read_address[n] = read_pointer_q[3:0];
     assign lane_up[n]      = state_q == S_UP;
+    assign lane_read[n]    = flag_enable[n] && ((state_q == S_UP) || (state_next == S_UP));
     assign lane_busy[n]    = (state_q == S_START) || (state_q == S_TRACK) || (state_q == S_PLACED)
                           || (state_q == S_SEARCH) || (state_q == S_HOLD);
-    assign unfit_set[n]    = unfit_now;
-    assign slip_set[n]     = (state_q == S_UP) && (fill_bad || marker_bad);
+    assign unfit_set[n]    = flag_enable[n] && unfit_now;
+    assign slip_set[n]     = flag_enable[n] && (state_q == S_UP) && (fill_bad || marker_bad);
   end
 
 endmodule
--- a/rtl/lane_buffer.sv
+++ b/rtl/lane_buffer.sv
@@ -38,13 +38,15 @@
   // the Gray register feeds the core synchronizer with no logic between
   assign write_gray = write_gray_q;
 
-  // entries, each clocked only in the cycle that writes it
+  // Entries, each clocked only in the cycle that writes it. None is
+  // written in reset, so that the core side, which enters its reset two
+  // core cycles later, reads only words that stand still.
   for (genvar e = 0; e < 16; e++) begin : g_entry
     logic        entry_enable;
     logic        entry_clk;
     logic [24:0] word_q;
 
-    assign entry_enable = write_pointer_q[3:0] == 4'(e);
+    assign entry_enable = rst_n && (write_pointer_q[3:0] == 4'(e));
 
     clock_gate u_clock_gate (
       .clk         (clk),
--- a/rtl/slot.sv
+++ b/rtl/slot.sv
@@ -281,7 +281,8 @@
   // Coefficient memory
   // ==========================================================================
   // Software reaches the memory only while the slot is disabled. The filters
-  // read word k in cycle k of every frame.
+  // read word k in cycle k of every frame, and run on for two cycles after
+  // cfg_enable falls, when a port access already takes the memory.
   logic        coef_access;
   logic        coef_enable;
   logic        coef_read;
@@ -292,9 +293,9 @@
   logic [31:0] coef_word;
 
   assign coef_access         = coef_request && !enabled;
-  assign coef_read           = (coef_access && !coef_write_reg) || filter_run;
+  assign coef_read           = coef_access ? !coef_write_reg : filter_run;
   assign coef_enable         = coef_access || filter_run;
-  assign coef_memory_address = filter_run ? 8'(frame_cycle) : coef_address;
+  assign coef_memory_address = (filter_run && !coef_access) ? 8'(frame_cycle) : coef_address;
 
   sram_1p_256x32 u_coef (
     .clk        (core_clk),
