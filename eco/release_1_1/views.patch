--- a/Makefile
+++ b/Makefile
@@ -307,10 +307,13 @@
 
 # The timing models read the functional constraints without the port driving
 # cells, which write_timing_model would count into every arc of the clock port.
+# They also leave out the false path from scan_en to scan_out, so that the
+# models keep that arc for the chip's scan timing; the view's own functional
+# constraints carry it.
 $(VIEWS_WORK)/constraints/%.sdc: constraints/%.sdc
 	@mkdir -p $(@D)
-	sed '/^set_driving_cell/d' $< > $@
-	@! grep -n set_driving_cell $@
+	sed -e '/^set_driving_cell/d' -e '/^set_false_path -from \[get_ports scan_en\]/d' $< > $@
+	@! grep -n -e set_driving_cell -e set_false_path $@
 
 $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS) flow/model_arcs.tcl $(addprefix $(VIEWS_WORK)/constraints/,func.sdc common.sdc) /opt/signoff/sdc.tcl
 	@echo "$(@F)"
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -257,8 +257,8 @@
 
 $(COMPARE_DIR)/constraints/%.sdc: constraints/%.sdc
 	@mkdir -p $(@D)
-	sed '/^set_driving_cell/d' $< > $@
-	@! grep -n set_driving_cell $@
+	sed -e '/^set_driving_cell/d' -e '/^set_false_path -from \[get_ports scan_en\]/d' $< > $@
+	@! grep -n -e set_driving_cell -e set_false_path $@
 
 # $(1) corner, $(2) model, $(3) figures file
 compare_model = COMPARE_SIDE=model COMPARE_CORNER=$(1) MODEL=$(2) NETLIST=$(RESULTS_DIR)/6_final.v \
