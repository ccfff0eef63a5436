--- a/rtl/partition/xtc_cancel.v
+++ b/rtl/partition/xtc_cancel.v
@@ -8,7 +8,8 @@
   input  wire [11:0] coef_high,
   input  wire        valid,
   output reg  [15:0] cleaned,
-  output reg  [6:0]  r8
+  output reg  [6:0]  r8,
+  output reg         clipped
 );
 
   reg  [11:0] own_delay1;
@@ -72,6 +73,19 @@
     end
   end
 
+  // Clipped bins (release 2.1): the own sample at either full-scale code of
+  // the correlators, -2,048 or 2,047, flags its bin. The flag is taken one
+  // edge ahead of r8, beside own_delay3, so that it acts on the load of y8's
+  // last delay register in the statistics, which r8 meets at the products.
+  wire own_full_scale = (own_delay2 == 12'h7ff) | (own_delay2 == 12'h800);
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= own_full_scale;
+  end
+
   // 16x - ((acc + 64) >>> 7) equals (2048x + 63 - acc) >>> 7, one subtraction
   wire [28:0] scaled = {{6{own_delay3[11]}}, own_delay3, 11'h03f};
   wire [28:0] diff = scaled - {acc[27], acc};
--- a/rtl/partition/xtc_partition.v
+++ b/rtl/partition/xtc_partition.v
@@ -283,6 +283,7 @@
 
   // cancellation of channels 2k and 2k+1
   wire [13:0] residual8;
+  wire [1:0]  clipped;
 
   xtc_cancel u_cancel_low (
     .clk          (clk),
@@ -294,7 +295,8 @@
     .coef_high    (coef_use[12 +: 12]),
     .valid        (valid_14),
     .cleaned      (cln_data[15:0]),
-    .r8           (residual8[6:0])
+    .r8           (residual8[6:0]),
+    .clipped      (clipped[0])
   );
 
   xtc_cancel u_cancel_high (
@@ -307,7 +309,8 @@
     .coef_high    (coef_use[36 +: 12]),
     .valid        (valid_14),
     .cleaned      (cln_data[31:16]),
-    .r8           (residual8[13:7])
+    .r8           (residual8[13:7]),
+    .clipped      (clipped[1])
   );
 
   // zone statistics
@@ -321,6 +324,7 @@
         .scan_en    (scan_en),
         .y_coarse   (replica[15*pair+4 +: 11]),
         .r8         (residual8[7*(pair/2) +: 7]),
+        .clipped    (clipped[pair/2]),
         .in_shot    (shot_16),
         .zone_start (zone_start_16),
         .zone_end   (zone_end_16),
--- a/rtl/partition/xtc_zone_stats.v
+++ b/rtl/partition/xtc_zone_stats.v
@@ -4,6 +4,7 @@
   input  wire        scan_en,
   input  wire [10:0] y_coarse,
   input  wire [6:0]  r8,
+  input  wire        clipped,
   input  wire        in_shot,
   input  wire        zone_start,
   input  wire        zone_end,
@@ -24,7 +25,9 @@
   wire       y_in_range = (y_rounded[9:7] == {3{y_rounded[7]}});
   wire [7:0] y8 = y_in_range ? y_rounded[7:0] : {y_rounded[9], {7{~y_rounded[9]}}};
 
-  // y8 travels with the sample to the cleaned register
+  // y8 travels with the sample to the cleaned register. A clipped bin
+  // (release 2.1) loads zero into the last delay register, so that both
+  // products of the bin are zero and it adds nothing to P or E.
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       y8_delay1 <= 8'd0;
@@ -33,7 +36,7 @@
     end else begin
       y8_delay1 <= y8;
       y8_delay2 <= y8_delay1;
-      y8_delay3 <= y8_delay2;
+      y8_delay3 <= clipped ? 8'd0 : y8_delay2;
     end
   end
 
