--- a/rtl/lane_aligner.sv
+++ b/rtl/lane_aligner.sv
@@ -55,11 +55,17 @@
   logic        group_retry;
   logic        group_release;
   logic        retried_q;
+  logic [3:0]  starting;
+  logic        group_starting;
 
-  // lanes that start tracking in the same window end it together
   assign window_mask = (21'd1 << (5'd6 + 5'(window))) - 21'd1;
   assign window_tick = (window_count_q & window_mask) == window_mask;
 
+  // A lane in its first timer period of tracking holds back the others'
+  // window end by one period at most, so that lanes whose clocks start
+  // on both sides of a tick still end together.
+  assign group_starting = |starting;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_count_q <= '0;
@@ -185,18 +191,24 @@
         S_START: begin
           read_pointer_next = write_pointer - 5'd8;
           fill_min_next     = 5'sd15;
-          armed_next        = armed_q || window_tick;
+          hold_next         = 3'd0;
           if (fill == 5'sd9) begin
             state_next = S_TRACK;
           end
         end
 
+        // The hold count is free while tracking, so it marks a window
+        // end that was held back once.
         S_TRACK: begin
           fill_min_next = fill_low;
           armed_next    = armed_q || window_tick;
           if (armed_q && window_tick) begin
-            read_pointer_next = read_pointer_q + 5'd1 + fill_low;
-            state_next        = S_PLACED;
+            if (!group_starting || hold_q[0]) begin
+              read_pointer_next = read_pointer_q + 5'd1 + fill_low;
+              state_next        = S_PLACED;
+            end else begin
+              hold_next = 3'd1;
+            end
           end
         end
 
@@ -281,6 +293,9 @@
       end
     end
 
+    // first timer period of tracking, from the cycle that leaves S_START
+    assign starting[n] = ((state_q == S_TRACK) && !armed_q) || ((state_q == S_START) && (fill == 5'sd9));
+
     // group membership
     assign waiting[n]      = (state_q == S_PLACED) || (state_q == S_SEARCH) || ((state_q == S_HOLD) && !joining_q);
     assign ready[n]        = ((state_q == S_HOLD) && !joining_q) || ((state_q == S_SEARCH) && frame_q);
