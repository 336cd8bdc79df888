--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -144,18 +144,36 @@
 
 # ---- Routing of changed nets --------------------------------------------------
 
-# Wires of the given nets are removed and routed again; every other wire is
-# loaded as it stands.
-proc route_again {nets} {
+# Wires of the given nets are removed and routed again, but for the nets in
+# extended, which only gained pins: the router keeps their wires and joins
+# the new pins to them. Every other wire is loaded as it stands. Where
+# ECO_ROUTE_HOOK names the router's hook, the nets routed again keep to the
+# layers of ECO_LAYERS, and the router makes no timing-driven choice, which
+# would move the wires of other nets to make way for critical ones.
+proc route_again {nets {extended {}}} {
     global block REPORTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER
+    set again {}
     foreach name $nets {
         set net [$block findNet $name]
         if {$net eq "NULL"} continue
         set wire [$net getWire]
+        if {$wire ne "NULL" && $name in $extended} {
+            lappend ::kept_wires $name
+            continue
+        }
         if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
+        lappend again $net
+    }
+    set global_options {}
+    set detail_options {}
+    if {[info exists ::env(ECO_ROUTE_HOOK)] && $::env(ECO_ROUTE_HOOK) ne ""} {
+        source $::env(ECO_ROUTE_HOOK)
+        bound_net_layers $again $::env(ECO_LAYERS)
+        set global_options {-critical_nets_percentage 0}
+        set detail_options [untimed_detail_options]
     }
-    global_route -end_incremental
-    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
+    global_route -end_incremental {*}$global_options
+    detailed_route {*}$detail_options -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
         -output_drc $REPORTS_DIR/5_2_eco_drc.rpt
     if {[file size $REPORTS_DIR/5_2_eco_drc.rpt] > 0} {
         error "routing violations remain, see $REPORTS_DIR/5_2_eco_drc.rpt"
@@ -232,12 +250,14 @@
 set connections {}
 set touched_pins {}
 set touched_nets {}
+set losing_nets {}
 set cells_routed [cell_places]
 
 # ---- Timing of the routed layout ----------------------------------------------
 
 set timing_routed [eco_timing]
 set timing_changed {}
+set kept_wires {}
 
 # ---- Changes ------------------------------------------------------------------
 
@@ -275,6 +295,7 @@
                 lappend connections [list $inst_name/$pin_name [net_name $old] $name [spare [$iterm getInst]]]
                 lappend touched_pins $iterm
                 lappend touched_nets {*}[lsearch -all -inline -not [list [net_name $old] $name] -]
+                if {$old ne "NULL"} { lappend losing_nets [$old getName] }
             }
             disconnect {
                 if {[llength $words] != 3} { refuse $number "disconnect takes an instance and a pin" }
@@ -286,6 +307,7 @@
                 lappend connections [list $inst_name/$pin_name [$old getName] - [spare [$iterm getInst]]]
                 lappend touched_pins $iterm
                 lappend touched_nets [$old getName]
+                lappend losing_nets [$old getName]
             }
             add - insert - swap - resize {
                 refuse $number "$kind would place a new cell; a metal-only change takes a spare"
@@ -317,7 +339,8 @@
         if {$drivers == 0 && $loads > 0} { refuse "" "net $name would keep its loads ($loads) without a driver, which would need a new cell" }
     }
 
-    route_again $touched_nets
+    set extended [lmap name $touched_nets { expr {$name in $losing_nets ? [continue] : $name} }]
+    route_again $touched_nets $extended
 
     set moved [cell_changes $cells_routed [cell_places]]
     dict for {kind cells} $moved {
@@ -383,6 +406,7 @@
 # Nets whose wires differ from the routed layout's, besides those routed again
 set rerouted [lsort -unique [concat $touched_nets $repaired_nets]]
 set shifted {}
+set changed_layers {}
 if {[llength $rerouted]} {
     set wires_routed [def_wires $RESULTS_DIR/5_route.def]
     set wires_eco    [def_wires $RESULTS_DIR/5_2_eco.def]
@@ -392,6 +416,26 @@
             lappend shifted $name
         }
     }
+
+    # Metal layer and via of every wire line that only one side holds, and
+    # how much of its old wire each net that kept its wires still has
+    set kept_lines {}
+    foreach name $rerouted {
+        set before [expr {[dict exists $wires_routed $name] ? [split [dict get $wires_routed $name] \n] : {}}]
+        set after  [expr {[dict exists $wires_eco $name] ? [split [dict get $wires_eco $name] \n] : {}}]
+        if {$name in $kept_wires} {
+            set old [lsearch -all -inline -not $before {}]
+            set still [llength [lmap line $old { expr {$line in $after ? $line : [continue]} }]]
+            dict set kept_lines $name "$still of [llength $old]"
+        }
+        foreach line [concat $before $after] {
+            if {($line in $before) == ($line in $after)} continue
+            set line [string trim $line]
+            if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer]} { lappend changed_layers $layer }
+            if {[regexp {\) ([A-Za-z]\S*)( ;)?$} $line -> via]} { lappend changed_layers $via }
+        }
+    }
+    set changed_layers [lsort -unique $changed_layers]
 }
 
 # ---- Report -------------------------------------------------------------------
@@ -455,7 +499,10 @@
         }
     }
     lappend lines "" "Nets routed again: [llength $rerouted]"
-    foreach name $rerouted { lappend lines "  $name" }
+    foreach name $rerouted {
+        lappend lines [expr {$name in $kept_wires ? "  $name (kept [dict get $kept_lines $name] wire lines, new pins joined)" : "  $name"}]
+    }
+    lappend lines "" "Layers and vias whose wires changed: [join $changed_layers { }]"
     lappend lines "" "Other nets whose wires the router changed: [llength $shifted]"
     foreach name $shifted { lappend lines "  $name" }
     lappend lines "" "Violations at the end: [expr {[llength $left] ? [join $left {, }] : {none}}]"
