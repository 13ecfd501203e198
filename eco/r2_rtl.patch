# ==========================================================================
# r2_rtl.patch: lane aligner's own copy of the frame length
# ==========================================================================
# Applied after ECO 1's patches. A new FRAME_LEN is taken at the end of
# the common frame, or at once while no lane is up.

--- a/rtl/lane_aligner.sv
+++ b/rtl/lane_aligner.sv
@@ -40,6 +40,9 @@
   logic [20:0] window_mask;
   logic        window_tick;
 
+  logic [15:0] frame_length_q;
+  logic [15:0] last_position_q;
+  logic        length_load;
   logic [15:0] position_q;
   logic        position_wrap;
   logic [16:0] join_distance;
@@ -95,9 +98,28 @@
     end
   end
 
+  // Frame length in use. FRAME_LEN comes from the register file at the
+  // east edge, so its long wire ends at this copy. A new length is taken
+  // at the end of a frame, or at once while no lane is up. The last
+  // position follows the copy one cycle later, which the wrap never sees
+  // because a frame is at least 16 words long.
+  assign length_load = !any_up || position_wrap;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_length_q  <= 16'h0400;
+      last_position_q <= 16'h03FF;
+    end else begin
+      if (length_load) begin
+        frame_length_q <= frame_len;
+      end
+      last_position_q <= frame_length_q - 16'd1;
+    end
+  end
+
   // position of the words in the select registers; the released group
   // loads the word after its markers, so it counts on from 1
-  assign position_wrap = position_q >= frame_len - 16'd1;
+  assign position_wrap = position_q >= last_position_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -112,7 +134,7 @@
   end
 
   // hold that a joining lane needs to bring its marker to position 0
-  assign join_distance = {1'b0, frame_len} - {1'b0, position_q};
+  assign join_distance = {1'b0, frame_length_q} - {1'b0, position_q};
   assign join_fits     = (position_q == '0) || (!join_distance[16] && (join_distance[15:0] <= 16'(HOLD_MAX)));
   assign join_hold     = (position_q == '0) ? 3'd0 : join_distance[2:0];
 
