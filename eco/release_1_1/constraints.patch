--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -63,3 +63,9 @@
 set_input_delay  {*}$outside -min 0   $scan_inputs
 set_output_delay {*}$outside -max 470 $scan_outputs
 set_output_delay {*}$outside -min 0   $scan_outputs
+
+# scan_en is held low in functional mode, so the path from it through the
+# scan_out gates to scan_out never switches there, and the two port budgets
+# leave it no time. Its other paths, to the scan flip-flops and the clock
+# gates' test enables, keep their budget.
+set_false_path -from [get_ports scan_en] -to $scan_outputs
