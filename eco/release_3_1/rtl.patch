# ------------------------------------------------------------------------------
# rtl.patch       Release 3.1 RTL: handshake outputs held low in reset
# ------------------------------------------------------------------------------

diff --git a/rtl/act_buffer.sv b/rtl/act_buffer.sv
index bf0243e..387cc91 100644
--- a/rtl/act_buffer.sv
+++ b/rtl/act_buffer.sv
@@ -5,6 +5,7 @@
 module act_buffer (
     input  logic         clk,
     input  logic         scan_en,
+    input  logic         rst_n,
     input  logic         reset_first,
     input  logic         reset_fanout,
 
@@ -93,7 +94,7 @@ module act_buffer (
     end
 
     always_ff @(posedge clk) begin
-        act_tready <= ~reset_any & (count_next != 2'd2);
+        act_tready <= rst_n & ~reset_any & (count_next != 2'd2);
     end
 
     // ------------------------------------------------------------------------
diff --git a/rtl/maunder_gemv.sv b/rtl/maunder_gemv.sv
index 84bb62d..a39b314 100644
--- a/rtl/maunder_gemv.sv
+++ b/rtl/maunder_gemv.sv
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
diff --git a/rtl/result_drain.sv b/rtl/result_drain.sv
index cf30a84..4f335a6 100644
--- a/rtl/result_drain.sv
+++ b/rtl/result_drain.sv
@@ -7,6 +7,7 @@ module result_drain #(
 ) (
     input  logic                   clk,
     input  logic                   scan_en,
+    input  logic                   rst_n,
     input  logic                   reset_first,
     input  logic                   reset_fanout,
 
@@ -141,11 +142,11 @@ module result_drain #(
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
 
diff --git a/rtl/weight_unpacker.sv b/rtl/weight_unpacker.sv
index 92a4f57..cf6db2b 100644
--- a/rtl/weight_unpacker.sv
+++ b/rtl/weight_unpacker.sv
@@ -5,6 +5,7 @@
 module weight_unpacker (
     input  logic             clk,
     input  logic             scan_en,
+    input  logic             rst_n,
     input  logic             reset_first,
     input  logic             reset_fanout,
 
@@ -72,7 +73,7 @@ module weight_unpacker (
 
     // Ready for the next cycle, from the occupancy after this edge
     always_ff @(posedge clk) begin
-        wgt_tready <= ~(reset_first | reset_fanout | reset_q) & (count_next != 2'd2);
+        wgt_tready <= rst_n & ~(reset_first | reset_fanout | reset_q) & (count_next != 2'd2);
     end
 
     // ------------------------------------------------------------------------
