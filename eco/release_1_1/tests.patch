--- a/scripts/scan_shift.tcl
+++ b/scripts/scan_shift.tcl
@@ -25,7 +25,9 @@
 # ---- Chains -------------------------------------------------------------------
 
 # Each step goes from a net to the SI pins that it reaches through buffers
-# and inverters, and counts the inverters on the way.
+# and inverters, and counts the inverters on the way. The gate in front of
+# each scan_out port is a NAND with scan_en, or an AOI21 or OAI21 used as
+# one, and an inverter or a NOR2 used as one; in shift each inverts.
 proc next_stage {net} {
     set found {}
     set queue [list $net 0]
@@ -43,6 +45,9 @@
             } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
                 set output [[$inst findITerm Y] getNet]
                 lappend queue $output [expr {$inversions + ($kind eq "INV")}]
+            } elseif {[regexp {^(NAND2|AOI21|OAI21|NOR2)x} $master]} {
+                set output [[$inst findITerm Y] getNet]
+                lappend queue $output [expr {$inversions + 1}]
             }
         }
     }
--- a/scripts/scan_shift.sv
+++ b/scripts/scan_shift.sv
@@ -62,6 +62,19 @@
     end
 
     // ------------------------------------------------------------------------
+    // Gated scan_out
+    // ------------------------------------------------------------------------
+
+    int gated_checks = 0;
+
+    task automatic check_gated(string phase);
+        gated_checks++;
+        if (scan_out !== '0) begin
+            $error("SCAN scan_out %b with scan_en low (%s), expected 0", scan_out, phase);
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
     // Shift and compare
     // ------------------------------------------------------------------------
 
@@ -98,6 +111,28 @@
             end
         end
 
+        // scan_out is 0 while scan_en is low, and shows the chain again once
+        // scan_en rises, before the next shift edge. A capture follows, with
+        // scan_en low over four edges.
+        @(negedge clk);
+        scan_en = 1'b0;
+        #(PERIOD_NS / 8);
+        check_gated("scan_en low between edges");
+        scan_en = 1'b1;
+        #(PERIOD_NS / 8);
+        for (int c = 0; c < CHAINS; c++) begin
+            if (scan_out[c] !== (pattern[c][longest + COMPARED + 1 - length[c]] ^ invert[c])) begin
+                $error("SCAN chain %0d: scan_out %b once scan_en rose, expected %b", c, scan_out[c],
+                       pattern[c][longest + COMPARED + 1 - length[c]] ^ invert[c]);
+            end
+        end
+        scan_en = 1'b0;
+        repeat (4) begin
+            @(negedge clk);
+            check_gated("capture");
+        end
+        scan_en = 1'b1;
+
         for (int c = 0; c < CHAINS; c++) begin
             $display("SCAN chain %0d  length %4d  inverts %0d  first known bit after %4d shifts  mismatches %0d",
                      c, length[c], invert[c], first_known[c], errors[c]);
@@ -105,6 +140,7 @@
                 $error("SCAN chain %0d does not shift as traced", c);
             end
         end
+        $display("SCAN scan_out 0 with scan_en low in %0d checks", gated_checks);
         $display("SCAN DONE");
         $finish;
     end
--- a/scripts/four_state.sv
+++ b/scripts/four_state.sv
@@ -39,10 +39,11 @@
 
     always #(PERIOD_NS / 2) clk = ~clk;
 
-    // Once the chains are stitched, scan_out shows the last flip-flop of each
-    // chain and is undefined in functional mode, so it is left out. scan_en is
-    // then 0 from the start, because a scan flip-flop whose SE is unknown
-    // takes an unknown value whatever its D, and no reset could act.
+    // Once the chains are stitched, scan_en is 0 from the start, because a
+    // scan flip-flop whose SE is unknown takes an unknown value whatever its
+    // D, and no reset could act. scan_out is gated by scan_en, so it counts
+    // among the control outputs and must be 0 at every edge, from before the
+    // reset on. The run also holds its own premise that scan_en stays 0.
     bit          stitched;
     logic [11:0] control;
 
@@ -53,7 +54,16 @@
         end
     end
 
-    assign control = {wgt_tready, act_tready, res_tvalid, res_tlast, stitched ? 8'd0 : scan_out};
+    assign control = {wgt_tready, act_tready, res_tvalid, res_tlast, scan_out};
+
+    always @(posedge clk) begin
+        if (stitched && scan_en !== 1'b0) begin
+            $error("FOUR_STATE scan_en is %b in a functional run", scan_en);
+        end
+        if (stitched && scan_out !== '0) begin
+            $error("FOUR_STATE scan_out is %b with scan_en low", scan_out);
+        end
+    end
 
     // ------------------------------------------------------------------------
     // Reset and check
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -96,7 +96,7 @@
 four-state-synth: $(RESULTS_DIR)/1_synth.v $(CELL_MODELS) $(SRAM_MODEL) scripts/four_state.sv
 	$(call four_state_run,synth,$(CELL_MODELS) $(SRAM_MODEL) $<)
 
-# Once the chains are stitched, scan_out is undefined in functional mode.
+# The stitched netlist runs with scan_en low from the start.
 four-state-final: $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) scripts/four_state.sv
 	$(call four_state_run,final,$(CELL_MODELS) $(SRAM_MODEL) $<,+stitched)
 
--- a/scripts/check_layout.tcl
+++ b/scripts/check_layout.tcl
@@ -253,6 +253,22 @@
     return $found
 }
 
+# A chain also passes the NAND2 of its scan_out gate, whose other input is
+# driven from scan_en.
+proc gated_by_scan_en {iterm} {
+    set inst [$iterm getInst]
+    if {![string match NAND2* [[$inst getMaster] getName]]} { return "" }
+    foreach other [$inst getITerms] {
+        if {$other eq $iterm || ![$other isInputSignal]} continue
+        set net [$other getNet]
+        if {$net eq "NULL" || ![driven_from_port $net scan_en]} { return "" }
+    }
+    foreach output [$inst getITerms] {
+        if {[$output isOutputSignal]} { return [$output getNet] }
+    }
+    return ""
+}
+
 proc reaches_port {net port} {
     set queue [list $net]
     while {[llength $queue]} {
@@ -261,7 +277,9 @@
             if {[$bterm getName] eq $port} { return 1 }
         }
         foreach iterm [$current getITerms] {
-            if {[$iterm isInputSignal] && [set out [passes_through [$iterm getInst]]] ne ""} { lappend queue $out }
+            if {![$iterm isInputSignal]} continue
+            if {[set out [passes_through [$iterm getInst]]] ne ""} { lappend queue $out }
+            if {[set out [gated_by_scan_en $iterm]] ne ""} { lappend queue $out }
         }
     }
     return 0
@@ -331,14 +349,17 @@
 
 # ---- Spare cells --------------------------------------------------------------
 
-# Each cluster of the settings must be whole, every spare apart from the
-# clock tree, and none in the keep-out.
+# Each cluster of the settings must be whole, every spare gate apart from
+# the clock tree, and none in the keep-out. The gates that a change has put
+# to use still count among the cluster's cells.
 set expected [expr {[tcl::mathop::+ {*}[dict values $SPARE_CLUSTERS]] * \
     [tcl::mathop::+ {*}[lmap {kind cell copies} $SPARE_MIX { set copies }]]}]
 set spares 0
+set in_use 0
 set faults {}
 foreach inst [$block getInsts] {
-    if {![is_spare $inst]} continue
+    if {![regexp {^spare_c[0-9]+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
+    if {![is_spare $inst]} { incr in_use }
     incr spares
     if {[overlaps [corners [$inst getBBox]] $keepout]} { lappend faults "[$inst getName] in the keep-out" }
     foreach iterm [$inst getITerms] {
@@ -348,7 +369,7 @@
 }
 if {$spares != $expected} { lappend faults "$spares spare cells, not $expected" }
 check "spare cells" [expr {![llength $faults]}] \
-    [expr {[llength $faults] ? [lrange $faults 0 4] : "$spares gates in [tcl::mathop::+ {*}[dict values $SPARE_CLUSTERS]] clusters, clear of chains, clock and keep-out"}]
+    [expr {[llength $faults] ? [lrange $faults 0 4] : "$spares gates in [tcl::mathop::+ {*}[dict values $SPARE_CLUSTERS]] clusters, $in_use in use, clear of chains, clock and keep-out"}]
 
 # ---- Routing layers -----------------------------------------------------------
 
