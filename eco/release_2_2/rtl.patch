# ------------------------------------------------------------------------------
# rtl.patch       Release 2.2 RTL: handshake outputs held low in reset
# ------------------------------------------------------------------------------

diff --git a/rtl/grade_1250/act_buffer.sv b/rtl/grade_1250/act_buffer.sv
index 9237529..26a3c3d 100644
--- a/rtl/grade_1250/act_buffer.sv
+++ b/rtl/grade_1250/act_buffer.sv
@@ -5,6 +5,7 @@
 module act_buffer (
     input  logic         clk,
     input  logic         scan_en,
+    input  logic         rst_n,
     input  logic         reset_first,
     input  logic         reset_fanout,
 
@@ -108,7 +109,7 @@ module act_buffer (
     assign occupancy_next = 3'(count_next) + 3'(act_tready);
 
     always_ff @(posedge clk) begin
-        act_tready <= ~reset_any & (occupancy_next < 3'd3);
+        act_tready <= rst_n & ~reset_any & (occupancy_next < 3'd3);
     end
 
     // ------------------------------------------------------------------------
diff --git a/rtl/grade_1250/maunder_gemv.sv b/rtl/grade_1250/maunder_gemv.sv
index f5692a0..2e16a67 100644
--- a/rtl/grade_1250/maunder_gemv.sv
+++ b/rtl/grade_1250/maunder_gemv.sv
@@ -102,6 +102,7 @@ module maunder_gemv #(
     weight_unpacker weights (
         .clk          (clk),
         .scan_en      (scan_en),
+        .rst_n        (rst_n),
         .reset_first  (reset_first_q),
         .reset_fanout (reset_weight_q),
         .wgt_segments (wgt_segments),
@@ -119,6 +120,7 @@ module maunder_gemv #(
     act_buffer activations (
         .clk             (clk),
         .scan_en         (scan_en),
+        .rst_n           (rst_n),
         .reset_first     (reset_first_q),
         .reset_fanout    (reset_activation_q),
         .act_tdata       (act_tdata),
@@ -197,6 +199,7 @@ module maunder_gemv #(
     ) drain (
         .clk          (clk),
         .scan_en      (scan_en),
+        .rst_n        (rst_n),
         .reset_first  (reset_first_q),
         .reset_fanout (reset_drain_q),
         .row_sums     (row_sums),
diff --git a/rtl/grade_1250/result_drain.sv b/rtl/grade_1250/result_drain.sv
index ff86bd8..2639f43 100644
--- a/rtl/grade_1250/result_drain.sv
+++ b/rtl/grade_1250/result_drain.sv
@@ -7,6 +7,7 @@ module result_drain #(
 ) (
     input  logic                   clk,
     input  logic                   scan_en,
+    input  logic                   rst_n,
     input  logic                   reset_first,
     input  logic                   reset_fanout,
 
@@ -143,11 +144,11 @@ module result_drain #(
     end
 
     always_ff @(posedge clk) begin
-        res_tvalid <= ~reset_any & (head_full | (res_tvalid & ~res_tready));
+        res_tvalid <= rst_n & ~reset_any & (head_full | (res_tvalid & ~res_tready));
         if (beat_take) begin
-            res_tlast <= ~reset_any & entry_end[read_pointer_q] & (beat_q == LAST_BEAT);
+            res_tlast <= rst_n & ~reset_any & entry_end[read_pointer_q] & (beat_q == LAST_BEAT);
         end else begin
-            res_tlast <= ~reset_any & res_tvalid & ~res_tready & res_tlast;
+            res_tlast <= rst_n & ~reset_any & res_tvalid & ~res_tready & res_tlast;
         end
     end
 
diff --git a/rtl/grade_1250/weight_unpacker.sv b/rtl/grade_1250/weight_unpacker.sv
index 7f824bd..88e2f89 100644
--- a/rtl/grade_1250/weight_unpacker.sv
+++ b/rtl/grade_1250/weight_unpacker.sv
@@ -5,6 +5,7 @@
 module weight_unpacker (
     input  logic             clk,
     input  logic             scan_en,
+    input  logic             rst_n,
     input  logic             reset_first,
     input  logic             reset_fanout,
 
@@ -85,7 +86,7 @@ module weight_unpacker (
     assign occupancy_next = 3'(count_next) + 3'(wgt_tready);
 
     always_ff @(posedge clk) begin
-        wgt_tready <= ~(reset_first | reset_fanout | reset_q) & (occupancy_next < 3'd3);
+        wgt_tready <= rst_n & ~(reset_first | reset_fanout | reset_q) & (occupancy_next < 3'd3);
     end
 
     // ------------------------------------------------------------------------
