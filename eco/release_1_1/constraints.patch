--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -12,6 +12,13 @@
     set_propagated_clock [all_clocks]
 }
 
+# ---- Mode ---------------------------------------------------------------------
+
+# Functional mode holds scan_en low. The scan_out gates then hold every
+# scan_out port at 0, and the path from scan_en through them to scan_out,
+# which the two port budgets leave no time, is no functional path.
+set_case_analysis 0 [get_ports scan_en]
+
 # ---- Output loads -------------------------------------------------------------
 
 set_load 4  [get_ports wgt_tready]
