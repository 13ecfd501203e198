# ==========================================================================
# r21_rtl.patch: automatic realign of a lane whose marker comes late
# ==========================================================================
# Applied after release 2.0's patches. LANE_CTRL.AUTO_REALIGN (bit 9) lets
# a joining lane whose marker is 1 to HOLD_MAX words late realign the
# enabled lanes, through a register at the register file.

--- a/rtl/lane_aligner.sv
+++ b/rtl/lane_aligner.sv
@@ -16,7 +16,8 @@
   output logic [3:0]       lane_up,
   output logic [3:0]       lane_busy,
   output logic [3:0]       unfit_set,
-  output logic [3:0]       slip_set
+  output logic [3:0]       slip_set,
+  output logic             late_marker
 );
 
   localparam int HOLD_MAX = 7;
@@ -60,6 +61,7 @@
   logic        retried_q;
   logic [3:0]  starting;
   logic        group_starting;
+  logic [3:0]  marker_found;
 
   assign window_mask = (21'd1 << (5'd6 + 5'(window))) - 21'd1;
   assign window_tick = (window_count_q & window_mask) == window_mask;
@@ -138,6 +140,12 @@
   assign join_fits     = (position_q == '0) || (!join_distance[16] && (join_distance[15:0] <= 16'(HOLD_MAX)));
   assign join_hold     = (position_q == '0) ? 3'd0 : join_distance[2:0];
 
+  // A joining lane that finds its marker at frame position 1 to HOLD_MAX
+  // arrives that many words after the running lanes, and cannot join since
+  // a frame is at least 16 words long. The register file may then realign
+  // the group.
+  assign late_marker = any_up && (marker_found != '0) && (position_q != '0) && (position_q <= 16'(HOLD_MAX));
+
   // ==========================================================================
   // Lane read state, each on its own core-side lane reset
   // ==========================================================================
@@ -322,6 +330,7 @@
     assign waiting[n]      = (state_q == S_PLACED) || (state_q == S_SEARCH) || ((state_q == S_HOLD) && !joining_q);
     assign ready[n]        = ((state_q == S_HOLD) && !joining_q) || ((state_q == S_SEARCH) && frame_q);
     assign hold_expired[n] = (state_q == S_HOLD) && !joining_q && (hold_q == 3'(HOLD_MAX));
+    assign marker_found[n] = (state_q == S_SEARCH) && frame_q;
 
     // lane outputs
     assign read_address[n] = read_pointer_q[3:0];
--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -22,6 +22,7 @@
   input  logic [3:0]       lane_busy,
   input  logic [3:0]       unfit_set,
   input  logic [3:0]       slip_set,
+  input  logic             late_marker,
   input  logic [3:0]       slot_running,
   input  logic [3:0]       slot_clip,
   output logic [3:0]       lane_enable,
@@ -117,6 +118,7 @@
     .lane_busy    (lane_busy),
     .unfit_set    (unfit_set),
     .slip_set     (slip_set),
+    .late_marker  (late_marker),
     .slot_running (slot_running),
     .slot_clip    (slot_clip),
     .lane_enable  (lane_enable),
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]       lane_busy,
   input  logic [3:0]       unfit_set,
   input  logic [3:0]       slip_set,
+  input  logic             late_marker,
   input  logic [3:0]       slot_running,
   input  logic [3:0]       slot_clip,
   output logic [3:0]       lane_enable,
@@ -65,6 +66,8 @@
   logic [3:0]  lane_enable_q;
   logic [3:0]  window_q;
   logic        realign_q;
+  logic        auto_realign_q;
+  logic        late_marker_q;
   logic [3:0]  unfit_q;
   logic [3:0]  slip_q;
   logic        frame_len_load;
@@ -103,18 +106,25 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      lane_enable_q <= '0;
-      window_q      <= 4'd4;
-      realign_q     <= 1'b0;
-      unfit_q       <= '0;
-      slip_q        <= '0;
-      dac_shift_q   <= 3'd2;
+      lane_enable_q  <= '0;
+      window_q       <= 4'd4;
+      auto_realign_q <= 1'b0;
+      realign_q      <= 1'b0;
+      late_marker_q  <= 1'b0;
+      unfit_q        <= '0;
+      slip_q         <= '0;
+      dac_shift_q    <= 3'd2;
     end else begin
       if (lane_ctrl_write) begin
-        lane_enable_q <= wdata[3:0];
-        window_q      <= wdata[7:4];
+        lane_enable_q  <= wdata[3:0];
+        window_q       <= wdata[7:4];
+        auto_realign_q <= wdata[9];
       end
-      realign_q <= lane_ctrl_write && wdata[8];
+
+      // The aligner's late marker is registered here, at the end of its
+      // long wire, and realigns one cycle later as a REALIGN write does.
+      late_marker_q <= late_marker;
+      realign_q     <= (lane_ctrl_write && wdata[8]) || (late_marker_q && auto_realign_q);
 
       // a flag set in the cycle of its clear stays set
       unfit_q <= (unfit_q & ~({4{lane_status_write}} & wdata[11:8])) | unfit_set;
@@ -236,7 +246,7 @@
     if (top_space) begin
       case (offset)
         TOP_ID:          rdata = BLOCK_ID;
-        TOP_LANE_CTRL:   rdata = {24'h0, window_q, lane_enable_q};
+        TOP_LANE_CTRL:   rdata = {22'h0, auto_realign_q, 1'b0, window_q, lane_enable_q};
         TOP_LANE_STATUS: rdata = {16'h0, slip_q, unfit_q, lane_busy, lane_up};
         TOP_FRAME_LEN:   rdata = {16'h0, frame_len_q};
         TOP_DAC_CTRL:    rdata = {29'h0, dac_shift_q};
--- a/rtl/dcss.sv
+++ b/rtl/dcss.sv
@@ -67,6 +67,7 @@
   logic [3:0]              lane_busy;
   logic [3:0]              unfit_set;
   logic [3:0]              slip_set;
+  logic                    late_marker;
   logic [3:0][24:0]        select_word;
 
   // register settings
@@ -281,7 +282,8 @@
     .lane_up      (lane_up),
     .lane_busy    (lane_busy),
     .unfit_set    (unfit_set),
-    .slip_set     (slip_set)
+    .slip_set     (slip_set),
+    .late_marker  (late_marker)
   );
 
   input_crossbar u_input_crossbar (
@@ -318,6 +320,7 @@
     .lane_busy    (lane_busy),
     .unfit_set    (unfit_set),
     .slip_set     (slip_set),
+    .late_marker  (late_marker),
     .slot_running (slot_running),
     .slot_clip    (slot_clip),
     .lane_enable  (lane_enable),
