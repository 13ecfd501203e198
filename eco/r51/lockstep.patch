# ==========================================================================
# lockstep.patch: release 5.1's lockstep bench
# ==========================================================================
# Applied to a copy of release 5.0's lockstep bench. Release 5.1's slot
# serves a coefficient request in the first two cycles after cfg_enable
# falls at the addressed word, where release 2.1's reference wrote or read
# a tap word, so the bench makes no request in those two cycles; the
# mend's own bench covers them.
--- a/tests/lp/lockstep_tb.sv
+++ b/tests/lp/lockstep_tb.sv
@@ -1,5 +1,5 @@
 // ==========================================================================
-// lockstep_tb.sv: the low-power slot beside release 2.1's slot
+// lockstep_tb.sv: the slot of release 5.1 beside release 2.1's slot
 // ==========================================================================
 // Both slots take the same ports in every cycle: runs that start and stop
 // at random, random words and markers, rate and frequency changes,
@@ -82,6 +82,7 @@
   int unsigned seed = 1;
   int unsigned first_seed;
   int          left = 0;
+  int          quiet = 0;
   int          marker_gap = 4;
   int          marker_count = 0;
 
@@ -107,6 +108,7 @@
       if (left == 0) begin
         cfg_enable = !cfg_enable;
         left = cfg_enable ? 50 + draw(2950) : 1 + (draw(4) == 0 ? draw(600) : draw(40));
+        quiet = 2;
         if (cfg_enable) begin
           runs++;
           marker_gap = 2 * int'(cfg_rate);
@@ -124,7 +126,10 @@
       end
       if (!cfg_enable) begin
         if (draw(50) == 0) cfg_rate = 5'(2 + draw(15));
-        coef_req = draw(6) == 0;
+        // Release 2.1's slot serves a request in the first two cycles
+        // after cfg_enable falls at a tap word, so none is made there.
+        coef_req = draw(6) == 0 && quiet == 0;
+        if (quiet > 0) quiet--;
         coef_write = draw(2) == 0;
         coef_addr = 8'(draw(256));
         coef_wdata = {16'(draw(65536)), 16'(draw(65536))};
