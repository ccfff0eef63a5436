--- a/rtl/top/xtc_shot_ctrl.v
+++ b/rtl/top/xtc_shot_ctrl.v
@@ -105,6 +105,8 @@
   end
 
   // adaptation flags
+  // A long shot drops its own flag at edge t0+1,025, long before the next
+  // bin 0 can pass it on, so its statistics never update a coefficient.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adapt_current  <= 1'b0;
@@ -112,6 +114,8 @@
     end else if (start_event) begin
       adapt_current  <= adapt_armed;
       adapt_previous <= adapt_current;
+    end else if (long_event) begin
+      adapt_current  <= 1'b0;
     end
   end
 
