--- a/rtl/fme_step.sv
+++ b/rtl/fme_step.sv
@@ -144,6 +144,7 @@
   logic [15:0] head_lambda;
   logic        head_use_default;
   logic [7:0]  head_tag;
+  logic        head_quarter;
 
   assign head_mv_col      = head[15:0];
   assign head_mv_row      = head[31:16];
@@ -156,6 +157,7 @@
   assign head_lambda      = head[115:100];
   assign head_use_default = head[116];
   assign head_tag         = head[124:117];
+  assign head_quarter     = head[125];
 
   // ==================================================================
   // Malformed check
@@ -194,6 +196,7 @@
   logic [1:0]  cur_filt_y;
   logic [15:0] cur_lambda;
   logic [7:0]  cur_tag;
+  logic        cur_quarter;
   logic        cur_win_buf;
   logic        cur_src_buf;
   logic        malformed_q;
@@ -218,6 +221,7 @@
     cur_filt_y   <= head_filt_y;
     cur_lambda   <= head_use_default ? lambda_default : head_lambda;
     cur_tag      <= head_tag;
+    cur_quarter  <= head_quarter;
     cur_win_buf  <= win_buf;
     cur_src_buf  <= src_buf;
     malformed_q  <= head_malformed;
@@ -758,6 +762,11 @@
   assign load_enable = ~res_valid | res_ready;
   assign start       = (state_q == IDLE) & head_present & win_ready & src_ready & ~table_write_pending;
 
+  // A quarter-only block ends after the quarter-sample precision
+  logic final_step;
+
+  assign final_step = (step_q == 3'd1) | (cur_quarter & (step_q == 3'd2));
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state_q        <= IDLE;
@@ -828,7 +837,7 @@
             state_q <= FORM;
           end else if (best_rank_q != 3'd0 && moves_q != 2'd2) begin
             state_q <= FORM;
-          end else if (step_q == 3'd1) begin
+          end else if (final_step) begin
             state_q <= LOAD;
           end else begin
             state_q <= FORM;
@@ -840,7 +849,7 @@
             issue_mask_q <= batch_mask;
             cost_mask_q  <= batch_mask;
             state_q      <= PREP_RATE;
-          end else if (step_q == 3'd1) begin
+          end else if (final_step) begin
             state_q <= LOAD;
           end
         end
