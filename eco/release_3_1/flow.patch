# ------------------------------------------------------------------------------
# flow.patch      Release 3.1 flow: ECO stage on the released layout
# ------------------------------------------------------------------------------

diff --git a/Makefile b/Makefile
index 0bcaeb8..39f17d6 100644
--- a/Makefile
+++ b/Makefile
@@ -99,7 +99,9 @@ $(eval $(call layout_stage,detail_place,3_4_resize.odb,3_5_place))
 $(eval $(call layout_stage,cts,3_5_place.odb,4_cts))
 $(eval $(call layout_stage,route,4_cts.odb,5_route))
 $(eval $(call layout_stage,recover,5_route.odb,5_1_recover))
-$(eval $(call layout_stage,eco,5_1_recover.odb,5_2_eco,$(ECO_CHANGES)))
+# The ECO stage starts from the routed and repaired layout of the release
+# that this one changes, kept as 5_2_released.
+$(eval $(call layout_stage,eco,5_2_released.odb,5_2_eco,$(ECO_CHANGES)))
 $(eval $(call layout_stage,final,5_2_eco.odb,6_final,flow/clock_report.tcl))
 
 $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.spef: $(RESULTS_DIR)/6_final.odb
diff --git a/flow/eco.tcl b/flow/eco.tcl
index 73424a6..55ba49f 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -5,7 +5,7 @@
 source [file join [file dirname [info script]] open.tcl]
 read_kit $CTS_CORNERS
 set ::clock_tree_built 1
-read_stage 5_1_recover
+read_stage 5_2_released
 read_timing
 
 set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
@@ -438,7 +438,7 @@ set rerouted [lsort -unique [concat $touched_nets $repaired_nets]]
 set shifted {}
 set changed_layers {}
 if {[llength $rerouted]} {
-    set wires_routed [def_wires $RESULTS_DIR/5_1_recover.def]
+    set wires_routed [def_wires $RESULTS_DIR/5_2_released.def]
     set wires_eco    [def_wires $RESULTS_DIR/5_2_eco.def]
     dict for {name wire} $wires_eco {
         if {$name in $rerouted} continue
@@ -474,7 +474,7 @@ set columns [list routed $timing_routed]
 if {[llength $timing_changed]}  { lappend columns "after changes" $timing_changed }
 if {[llength $timing_repaired]} { lappend columns "after repair" $timing_repaired }
 
-set lines [list "ECO of $DESIGN_NAME on 5_1_recover" ""]
+set lines [list "ECO of $DESIGN_NAME on 5_2_released" ""]
 lappend lines [format "%-28s %s" "Change list" [expr {$change_file eq "" ? "none" : $change_file}]]
 lappend lines [format "%-28s %d s" "Run time" [expr {[clock seconds] - $start_time}]] ""
 
