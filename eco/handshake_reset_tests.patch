# ------------------------------------------------------------------------------
# tests.patch     Releases 1.4 and 3.1: case patches on the changed RTL lines
# ------------------------------------------------------------------------------

diff --git a/tests/cases/visible_result_drain_res_tvalid.patch b/tests/cases/visible_result_drain_res_tvalid.patch
index a876d6e..639ed8f 100644
--- a/tests/cases/visible_result_drain_res_tvalid.patch
+++ b/tests/cases/visible_result_drain_res_tvalid.patch
@@ -4,12 +4,12 @@
 
 --- a/rtl/result_drain.sv
 +++ b/rtl/result_drain.sv
-@@ -141,7 +141,7 @@
+@@ -142,7 +142,7 @@
      end
  
      always_ff @(posedge clk) begin
--        res_tvalid <= ~reset_any & (head_full | (res_tvalid & ~res_tready));
-+        res_tvalid <= ~reset_any & (head_full | (~res_tvalid & ~res_tready));
+-        res_tvalid <= rst_n & ~reset_any & (head_full | (res_tvalid & ~res_tready));
++        res_tvalid <= rst_n & ~reset_any & (head_full | (~res_tvalid & ~res_tready));
          if (beat_take) begin
-             res_tlast <= ~reset_any & entry_end[read_pointer_q] & (beat_q == LAST_BEAT);
+             res_tlast <= rst_n & ~reset_any & entry_end[read_pointer_q] & (beat_q == LAST_BEAT);
          end else begin
