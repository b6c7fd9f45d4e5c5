--- a/rtl/fme_apb.sv
+++ b/rtl/fme_apb.sv
@@ -207,21 +207,35 @@
   logic [7:0]  rate_col_q [32];
   logic [15:0] lambda_q;
 
+  // A core reset clears the handshake only while no request is seen, so
+  // an access in flight is executed once and its read data stay put
+  // until the APB side has taken them.  The APB reset, brought into clk,
+  // clears it at any time, so it also starts from idle at power-up,
+  // whatever request the APB side held then.  The request synchronizer
+  // has no reset, because the APB reset clears the request.
+  logic handshake_rst;
+  logic apb_rst_sync;
+
   fme_sync u_request_sync (
     .clk      (clk),
-    .rst      (rst),
+    .rst      (1'b0),
     .async_in (request_q),
     .sync_out (request_sync)
   );
 
+  fme_sync u_apb_rst_sync (
+    .clk      (clk),
+    .rst      (1'b0),
+    .async_in (prst),
+    .sync_out (apb_rst_sync)
+  );
+
   always_ff @(posedge clk) begin
-    if (rst) begin
-      request_seen_q <= 1'b0;
-    end else begin
-      request_seen_q <= request_sync;
-    end
+    request_seen_q <= request_sync;
   end
 
+  assign handshake_rst = (rst & ~request_sync) | apb_rst_sync;
+
   // Copy of the held access
   logic access_clk;
 
@@ -242,7 +256,7 @@
 
   // Handshake
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (handshake_rst) begin
       core_state_q <= CORE_IDLE;
       ack_q        <= 1'b0;
     end else begin
