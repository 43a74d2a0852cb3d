--- a/rtl/engine/engine_queue_state.v
+++ b/rtl/engine/engine_queue_state.v
@@ -35,7 +35,8 @@
     output reg  [255:0] urgent
 );
 
-    // Age period ticks
+    // Age period ticks. A period of 0 turns the batch age off: no tick
+    // comes, so every age holds its value until the queue's doorbell clears it.
     reg [15:0] period;
     reg [15:0] period_last;
     reg [15:0] period_count;
@@ -52,7 +53,7 @@
             tick <= 1'b0;
         end else if (period_count >= period_last) begin
             period_count <= 16'd0;
-            tick <= 1'b1;
+            tick <= period != 16'd0;
         end else begin
             period_count <= period_count + 16'd1;
             tick <= 1'b0;
--- a/rtl/top/csr.v
+++ b/rtl/top/csr.v
@@ -40,7 +40,7 @@
     input  wire        evt_reject
 );
 
-    localparam [31:0] ID_VALUE = 32'h4C490001;
+    localparam [31:0] ID_VALUE = 32'h4C490002;
 
     localparam [1:0] SEL_CONTEXT  = 2'd0;
     localparam [1:0] SEL_QCTL     = 2'd1;
