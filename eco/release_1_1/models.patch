diff -ruN a/flow/model_arcs.tcl b/flow/model_arcs.tcl
--- a/flow/model_arcs.tcl
+++ b/flow/model_arcs.tcl
@@ -4,11 +4,11 @@
 
 # The model writer leaves the derates out of the clock-to-output and clock
 # tree arcs, and its checks lose the paths through the full adder's arc from
-# CON to SN. Every check, clock-to-output and clock tree table of the model
-# is therefore filled again from the block's own timing at each point of its
-# axes, with the constraints' derates and without the clock uncertainty.
-# Sourced by views.tcl in the session of one corner, after the model is
-# written, with model_file naming it.
+# CON to SN. Every check, clock-to-output, combinational and clock tree table
+# of the model is therefore filled again from the block's own timing at each
+# point of its axes, with the constraints' derates and without the clock
+# uncertainty. Sourced by views.tcl in the session of one corner, after the
+# model is written, with model_file naming it.
 
 set file [open $model_file]
 set lines [split [read $file] \n]
@@ -41,13 +41,15 @@
 
 # ---- Tables -------------------------------------------------------------------
 
-# Kind of each table by timing type and edge; early clock-to-output groups
-# carry an sdf_cond.
+# Kind of each table by timing type and edge. Early clock-to-output and
+# combinational groups carry an sdf_cond, and a group without a timing type
+# is combinational, as Liberty has it.
 set tables {}
 set pin ""
 set pin_caps {}
 set group 0
 set type ""
+set related ""
 set transitions {}
 for {set number 0} {$number < [llength $lines]} {incr number} {
     set line [lindex $lines $number]
@@ -58,11 +60,13 @@
     }
     if {[regexp {^\s*timing\(\)} $line]} {
         incr group
-        set type ""
+        set type combinational
+        set related ""
         set early 0
         continue
     }
     regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
+    regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
     if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
     if {$type eq "" || ![regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} continue
     if {![dict exists $templates $template]} continue
@@ -79,6 +83,10 @@
         "rising_edge cell_*"       { set kind [expr {$early ? "early" : "late"}] }
         "min_clock_tree_path cell_*" { set kind tree_min }
         "max_clock_tree_path cell_*" { set kind tree_max }
+        "combinational* cell_*" {
+            set kind [expr {$early ? "combinational_early" : "combinational_late"}]
+            if {[llength $related] != 1} { error "the $table table of $type at $pin has related pins '$related'" }
+        }
         "* *_transition" {
             dict set transitions $group $template
             continue
@@ -86,7 +94,9 @@
         "min_pulse_width *" - "minimum_period *" continue
         default { error "no rule for the $table table of $type at $pin" }
     }
-    lappend tables [dict create first $number last $last pin $pin kind $kind edge $edge template $template group $group]
+    set table [dict create first $number last $last pin $pin kind $kind edge $edge template $template group $group]
+    if {[string match combinational_* $kind]} { dict set table related $related }
+    lappend tables $table
 }
 
 # ---- Block timing -------------------------------------------------------------
@@ -104,13 +114,16 @@
 foreach port [concat [all_inputs -no_clocks] [all_outputs]] { dict set ports [get_full_name $port] $port }
 
 # Points needed: clock transitions of the checks and clock tree tables,
-# input transitions by port, and for each clock-to-output table the load
-# points of its pin's transition table as well as its own.
+# input transitions by port, and for each clock-to-output and combinational
+# table the load points of its pin's transition table as well as its own.
+# A combinational table's input transition is that of its related input.
 set check_clock {}
 set tree_clock {}
 set output_clock {}
 set input_slews {}
 set output_loads {}
+set combinational_slews {}
+set combinational_pairs {}
 set rewritten {}
 foreach table $tables {
     set template [dict get $table template]
@@ -120,8 +133,15 @@
             lappend check_clock {*}[dict get $templates $template [axis_of $template related_pin_transition]]
             dict lappend input_slews $pin {*}[dict get $templates $template [axis_of $template constrained_pin_transition]]
         }
-        early - late {
-            lappend output_clock {*}[dict get $templates $template [axis_of $template input_net_transition]]
+        early - late - combinational_early - combinational_late {
+            set slews [dict get $templates $template [axis_of $template input_net_transition]]
+            if {[dict get $table kind] in {early late}} {
+                lappend output_clock {*}$slews
+            } else {
+                set related [dict get $table related]
+                dict lappend combinational_slews $related {*}$slews
+                if {[list $related $pin] ni $combinational_pairs} { lappend combinational_pairs [list $related $pin] }
+            }
             set loads [dict get $templates $template [axis_of $template total_output_net_capacitance]]
             if {![dict exists $transitions [dict get $table group]]} { error "no transition table beside the arc of $pin" }
             set other [dict get $transitions [dict get $table group]]
@@ -139,13 +159,57 @@
 set tables $rewritten
 foreach pin [dict keys $input_slews]  { dict set input_slews $pin [lsort -real -unique [dict get $input_slews $pin]] }
 foreach pin [dict keys $output_loads] { dict set output_loads $pin [lsort -real -unique [dict get $output_loads $pin]] }
-foreach pin [concat [dict keys $input_slews] [dict keys $output_loads]] {
+foreach pin [dict keys $combinational_slews] {
+    dict set combinational_slews $pin [lsort -real -unique [dict get $combinational_slews $pin]]
+}
+foreach pin [concat [dict keys $input_slews] [dict keys $output_loads] [dict keys $combinational_slews]] {
     if {![dict exists $ports $pin]} { error "the model's pin $pin is no port of the block" }
 }
 
+# Every table of an output with a combinational arc takes the midpoints of
+# its load intervals as well. With the writer's points alone, interpolation
+# at scan_out's nominal load falls up to 0.06 ps short of the block's late
+# arrival, beyond the model comparison's tolerance.
+set combinational_outputs [lsort -unique [lmap pair $combinational_pairs { lindex $pair 1 }]]
+foreach pin $combinational_outputs {
+    set loads [dict get $output_loads $pin]
+    set middles [lmap low [lrange $loads 0 end-1] high [lrange $loads 1 end] { format %.6g [expr {($low + $high) / 2.0}] }]
+    dict set output_loads $pin [lsort -real -unique [concat $loads $middles]]
+}
+set tables [lmap table $tables {
+    if {[dict get $table pin] in $combinational_outputs && [dict exists $table loads]} {
+        dict set table loads [dict get $output_loads [dict get $table pin]]
+    }
+    set table
+}]
+
 proc rounds {points} { tcl::mathfunc::max 0 {*}[lmap {pin values} $points { llength $values }] }
 proc point {values round} { lindex $values [expr {min($round, [llength $values] - 1)}] }
 
+# Latest or earliest arrival at an output, edge given there, over the paths
+# from one input
+proc path_arrival {input output edge side} {
+    set paths [find_timing_paths -from $input -${edge}_to $output -path_delay $side -unconstrained]
+    set arrivals [lmap path $paths { get_property $path arrival }]
+    if {![llength $arrivals] || [lsearch -not -regexp $arrivals {^-?[\d.]+$}] >= 0} {
+        error "no timed path from [get_full_name $input] to [get_full_name $output]"
+    }
+    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
+}
+
+# The input of a combinational arc also has checks, and its output a
+# clock-to-output arc. The path between the two ports is made false while
+# the checks are timed, and the input is cut while the clock-to-output is,
+# so that no figure takes the other arc's path. The constraints must leave
+# that path timed, since the removal of the false path would also remove an
+# exception of theirs between the same ports.
+set combinational_inputs [lmap input [dict keys $combinational_slews] { dict get $ports $input }]
+foreach pair $combinational_pairs {
+    lassign $pair input output
+    foreach edge {rise fall} { path_arrival [dict get $ports $input] [dict get $ports $output] $edge max }
+    set_false_path -from [dict get $ports $input] -to [dict get $ports $output]
+}
+
 # Checks; a port with a check table must have a timed path.
 set figures {}
 foreach clock_slew [lsort -real -unique $check_clock] {
@@ -170,6 +234,10 @@
     }
 }
 set_input_transition 0 [all_inputs -no_clocks]
+foreach pair $combinational_pairs {
+    lassign $pair input output
+    unset_path_exceptions -from [dict get $ports $input] -to [dict get $ports $output]
+}
 
 # Clock tree, over every register and macro clock pin as the writer takes it
 set sinks [all_registers -clock_pins]
@@ -186,15 +254,35 @@
     }
 }
 
-# Clock to output. The chip's timer adds the pin's own capacitance to its
-# load, so a point of the axis is that much above the load set here. The
-# SPEF is read again after each change of load, which is timed wrongly
-# until then.
+# Clock to output and combinational. The chip's timer adds the pin's own
+# capacitance to its load, so a point of the axis is that much above the
+# load set here. The SPEF is read again after each change of load, which is
+# timed wrongly until then.
 for {set round 0} {$round < [rounds $output_loads]} {incr round} {
     dict for {pin loads} $output_loads {
         set_load [expr {max(0.0, [point $loads $round] - [dict get $pin_caps $pin])}] [dict get $ports $pin]
     }
     read_spef $RESULTS_DIR/6_final.spef
+
+    for {set step 0} {$step < [rounds $combinational_slews]} {incr step} {
+        dict for {input slews} $combinational_slews { set_input_transition [point $slews $step] [dict get $ports $input] }
+        foreach pair $combinational_pairs {
+            lassign $pair input output
+            set slew [point [dict get $combinational_slews $input] $step]
+            set load [point [dict get $output_loads $output] $round]
+            foreach edge {rise fall} {
+                set early [path_arrival [dict get $ports $input] [dict get $ports $output] $edge min]
+                set late  [path_arrival [dict get $ports $input] [dict get $ports $output] $edge max]
+                dict set figures combinational_early $pair $edge $slew $load $early
+                dict set figures combinational_late  $pair $edge $slew $load $late
+            }
+        }
+    }
+
+    if {[llength $combinational_inputs]} {
+        set_input_transition 0 $combinational_inputs
+        set_disable_timing $combinational_inputs
+    }
     foreach clock_slew [lsort -real -unique $output_clock] {
         set_input_transition $clock_slew $clock_port
         dict for {pin loads} $output_loads {
@@ -205,6 +293,7 @@
             }
         }
     }
+    if {[llength $combinational_inputs]} { unset_disable_timing $combinational_inputs }
 }
 
 # ---- Model --------------------------------------------------------------------
@@ -214,6 +303,12 @@
 set output [list [lindex $lines 0] \
     "/* Generated by write_timing_model. Every check, clock-to-output and clock tree */" \
     "/* table was then rewritten by flow/model_arcs.tcl from the block's own timing. */"]
+if {[llength $combinational_pairs]} {
+    set output [list [lindex $lines 0] \
+        "/* Generated by write_timing_model. Every check, clock-to-output, combinational */" \
+        "/* and clock tree table was then rewritten by flow/model_arcs.tcl from the block's */" \
+        "/* own timing. */"]
+}
 set next 1
 foreach table $tables {
     dict with table {
@@ -225,18 +320,19 @@
             setup - hold {
                 set clock_axis [axis_of $template related_pin_transition]
             }
-            early - late {
+            early - late - combinational_early - combinational_late {
                 set clock_axis [axis_of $template input_net_transition]
                 set load_axis [axis_of $template total_output_net_capacitance]
                 set $load_axis $loads
                 lappend output "          $load_axis\(\"[join $loads ,]\");"
+                if {$kind in {combinational_early combinational_late}} { set pin [list $related $pin] }
             }
             tree_min - tree_max {
                 set clock_axis index_1
                 set pin clk
             }
         }
-        set down [expr {$kind in {early tree_min}}]
+        set down [expr {$kind in {early tree_min combinational_early}}]
         set rows {}
         foreach first_value $index_1 {
             set row {}
diff -ruN a/flow/views.tcl b/flow/views.tcl
--- a/flow/views.tcl
+++ b/flow/views.tcl
@@ -218,7 +218,9 @@
     set_input_delay  0 -clock clk [all_inputs -no_clocks]
     set_output_delay 0 -clock clk [all_outputs]
 
-    # Input checks
+    # Input checks. A path from an input straight to an output is a
+    # combinational arc and no check, so it is made false here.
+    set_false_path -from [all_inputs -no_clocks] -to [all_outputs]
     set inputs {}
     foreach corner {SS FF} {
         foreach {side label} {max setup min hold} {
@@ -232,7 +234,10 @@
         }
     }
 
-    # Clock to output
+    # Clock to output. The inputs are cut, so that an output's arrival comes
+    # from clk alone and a combinational arc does not stand in for a missing
+    # clock-to-output.
+    set_disable_timing [all_inputs -no_clocks]
     set arrivals {}
     foreach name $outputs {
         set times {}
diff -ruN a/scripts/checks.mk b/scripts/checks.mk
--- a/scripts/checks.mk
+++ b/scripts/checks.mk
@@ -247,9 +247,9 @@
 
 # ---- Timing models ------------------------------------------------------------
 
-# Every check and clock-to-output arc of both models against the block's own
-# timing, which is found again from the final DEF and SPEF with the
-# functional constraints less the port drivers, one corner a session.
+# Every check, clock-to-output and combinational arc of both models against
+# the block's own timing, which is found again from the final DEF and SPEF
+# with the functional constraints less the port drivers, one corner a session.
 COMPARE_DIR    := $(RESULTS_DIR)/model_compare
 COMPARE_SDC    := $(COMPARE_DIR)/constraints/func.sdc
 COMPARE_INPUTS := scripts/model_compare.tcl $(COMPARE_SDC) $(COMPARE_DIR)/constraints/common.sdc /opt/signoff/sdc.tcl
@@ -277,10 +277,12 @@
 model-compare: $(foreach side,block model,$(foreach corner,SS FF,$(COMPARE_DIR)/$(side)_$(corner).txt))
 	COMPARE_SIDE=report COMPARE_DIR=$(COMPARE_DIR) tclsh scripts/model_compare.tcl
 
-# Two faulty copies of the SS model must fail, and the report must name
-# exactly their short arcs: one late clock-to-output 3 ps short at every
-# point, and one late clock-to-output and one setup check each 3 ps short
-# at a single outer point of its table.
+# Three faulty copies of the SS model must fail, and the report must name
+# exactly their optimistic arcs: one late clock-to-output 3 ps short at every
+# point; one late clock-to-output and one setup check each 3 ps short at a
+# single outer point of its table; one late combinational arc 3 ps short at
+# every point, and one early combinational arc 3 ps long at the outer point
+# of the largest input transition and the smallest load.
 model_case_pins_short_arc  := res_tvalid
 model_case_fails_short_arc := $(foreach point,nominal clk_min_port_min clk_min_port_max clk_max_port_min clk_max_port_max,\
     SS/$(point)/late/res_tvalid/rise)
@@ -288,6 +290,20 @@
 model_case_pins_short_corner  := res_tlast wgt_tvalid
 model_case_fails_short_corner := SS/clk_max_port_max/late/res_tlast/rise SS/clk_min_port_max/setup/wgt_tvalid/rise
 
+# Pins are quoted for the shell, which would take their brackets as a pattern.
+model_case_late_arc  := scan_en,scan_out[7]
+model_case_early_arc := scan_en,scan_out[0]
+model_case_pins_short_combinational  := scan_en 'scan_out[7]' 'scan_out[0]'
+model_case_fails_short_combinational := $(foreach point,nominal clk_min_port_min clk_min_port_max clk_max_port_min clk_max_port_max,\
+    'SS/$(point)/combinational_late/$(model_case_late_arc)/rise') 'SS/clk_max_port_min/combinational_early/$(model_case_early_arc)/fall'
+
+# The combinational case is skipped only where the block's SS figures hold no
+# combinational arc, as on release 1.0, which has no path from an input to an
+# output. The block side fails on a path that the model lacks, so a model
+# that has lost its arcs fails before the case could be skipped.
+model_case_combinational = $(shell grep -c '^combinational_' $(COMPARE_DIR)/block_SS.txt 2>&1)
+model_case_skipped       := short_combinational skipped: the block has no path from an input to an output
+
 # $(1) case
 define model_case
 @mkdir -p $(COMPARE_DIR)/$(1)
@@ -304,9 +320,11 @@
 endef
 
 model-compare-case: $(COMPARE_DIR)/block_SS.txt $(COMPARE_DIR)/block_FF.txt $(COMPARE_DIR)/model_FF.txt \
-        $(MODEL_DIR)/$(DESIGN)_SS.lib $(COMPARE_INPUTS) tests/cases/model_short_arc.tcl tests/cases/model_short_corner.tcl
+        $(MODEL_DIR)/$(DESIGN)_SS.lib $(COMPARE_INPUTS) tests/cases/model_short_arc.tcl tests/cases/model_short_corner.tcl \
+        tests/cases/model_short_combinational.tcl
 	$(call model_case,short_arc)
 	$(call model_case,short_corner)
+	$(if $(filter 0,$(model_case_combinational)),@echo "$(model_case_skipped)",$(call model_case,short_combinational))
 
 .PHONY: model-compare model-compare-case
 
diff -ruN a/scripts/model_compare.tcl b/scripts/model_compare.tcl
--- a/scripts/model_compare.tcl
+++ b/scripts/model_compare.tcl
@@ -8,7 +8,8 @@
 if {$side ne "report"} { source [file join [file dirname [info script]] .. flow settings.tcl] }
 
 # Figures are in ps at the ports: the setup and hold each input needs
-# against the clock edge at clk, and the early and late arrival at each
+# against the clock edge at clk, the early and late arrival at each output,
+# and the early and late delay of each combinational arc from an input to an
 # output. They are taken at the nominal point, with no input transition and
 # the constraints' loads, and at the four outer points of the model's
 # tables. A model may be pessimistic by any amount and optimistic by the
@@ -16,6 +17,7 @@
 set TOLERANCE 0.05
 set PERIOD    1000.0
 set POINTS    {nominal clk_min_port_min clk_min_port_max clk_max_port_min clk_max_port_max}
+set KINDS     {setup hold early late combinational_early combinational_late}
 
 # A timed figure, or none where no path is timed
 proc figure {port property} {
@@ -25,9 +27,37 @@
     return $value
 }
 
+# Latest or earliest arrival at an output, edge given there, over the paths
+# from one input, or none where no path is timed
+proc path_figure {input output edge side} {
+    set paths [find_timing_paths -from $input -${edge}_to $output -path_delay $side -unconstrained]
+    set values {}
+    foreach path $paths {
+        set value [get_property $path arrival]
+        if {![string is double -strict $value] || [regexp -nocase inf $value]} {
+            error "unparsed arrival from [get_full_name $input] to [get_full_name $output]: '$value'"
+        }
+        lappend values $value
+    }
+    if {![llength $values]} { return none }
+    return [expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
+}
+
 # Setup from the slack of a late path with its input at 0, hold from the
-# slack of an early one.
-proc write_figures {out point period} {
+# slack of an early one. The input of a combinational arc also has checks,
+# and its output a clock-to-output arc. The path between the two ports is
+# made false while the checks are taken, and the input is cut while the
+# clock-to-output is, so that no figure takes the other arc's path.
+proc write_figures {out point period ends} {
+    set ports {}
+    foreach port [concat [all_inputs] [all_outputs]] { dict set ports [get_full_name $port] $port }
+    set pairs [dict get $ends pairs]
+    set inputs [lmap name [dict keys [dict get $ends related]] { dict get $ports $name }]
+
+    foreach pair $pairs {
+        lassign $pair input output
+        set_false_path -from [dict get $ports $input] -to [dict get $ports $output]
+    }
     foreach port [all_inputs -no_clocks] {
         set name [get_full_name $port]
         foreach edge {rise fall} {
@@ -43,6 +73,12 @@
             puts $out "hold $name $edge $point [expr {$slack eq "none" ? $slack : [format %.4f [expr {-$slack}]]}]"
         }
     }
+    foreach pair $pairs {
+        lassign $pair input output
+        unset_path_exceptions -from [dict get $ports $input] -to [dict get $ports $output]
+    }
+
+    if {[llength $inputs]} { set_disable_timing $inputs }
     foreach port [all_outputs] {
         set name [get_full_name $port]
         foreach edge {rise fall} {
@@ -50,14 +86,30 @@
             puts $out "late $name $edge $point [figure $port arrival_max_$edge]"
         }
     }
+    if {[llength $inputs]} { unset_disable_timing $inputs }
+
+    # Combinational arcs, their inputs at the first end of the point
+    if {$point ne "nominal"} { set_related_point $ends $point $ports }
+    foreach pair $pairs {
+        lassign $pair input output
+        foreach edge {rise fall} {
+            set early [path_figure [dict get $ports $input] [dict get $ports $output] $edge min]
+            set late  [path_figure [dict get $ports $input] [dict get $ports $output] $edge max]
+            puts $out "combinational_early $input,$output $edge $point $early"
+            puts $out "combinational_late $input,$output $edge $point $late"
+        }
+    }
 }
 
 # ---- Table ends ---------------------------------------------------------------
 
-# Smallest and largest index of the model's check and clock-to-output
-# tables: the transition at clk, and at each port its input transition or
-# its load. One timing run sets one value a port, so every table must share
-# these ends with the others of its port, and with all others at clk.
+# Smallest and largest index of the model's check, clock-to-output and
+# combinational tables: the transition at clk, at each port its input
+# transition or its load, and at each input of a combinational arc the
+# transition of that arc's axis. One timing run sets one value a port, so
+# every table must share these ends with the others of its port, and with
+# all others at clk or at the same input. A group without a timing type is
+# combinational, as Liberty has it.
 proc table_ends {path} {
     set file [open $path]
     set lines [split [read $file] \n]
@@ -75,13 +127,16 @@
         if {[regexp {^\s*\}} $line]} { set template "" }
     }
 
-    set clock {}
-    set ports {}
-    set caps  {}
-    set pin   ""
-    set type  ""
-    set axes  {}
-    set tables 0
+    set clock   {}
+    set ports   {}
+    set caps    {}
+    set related {}
+    set pairs   {}
+    set pin     ""
+    set type    ""
+    set input   ""
+    set axes    {}
+    set tables  0
     foreach line $lines {
         if {[regexp {^\s*bus\(} $line]} { set pin "" }
         if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
@@ -89,14 +144,18 @@
             dict set caps $pin $cap
         }
         if {[regexp {^\s*timing\(\)} $line]} {
-            set type ""
+            set type combinational
+            set input ""
             continue
         }
         regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
+        regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> input
         if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
-            if {$type ni {setup_rising hold_rising rising_edge}} continue
+            set combinational [string match combinational* $type]
+            if {$type ni {setup_rising hold_rising rising_edge} && !$combinational} continue
             if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
             if {![dict exists $templates $template]} { error "the $type $table table of $pin has no axes" }
+            if {$combinational && [llength $input] != 1} { error "the $type $table table of $pin has related pins '$input'" }
             set axes [dict get $templates $template]
             set where "$type $table table of $pin"
             continue
@@ -122,10 +181,21 @@
             }
         }
         if {![llength $clock_ends] || ![llength $port_ends]} { error "the $where lacks a transition or load axis" }
-        if {[llength $clock] && ([lindex $clock 0] != [lindex $clock_ends 0] || [lindex $clock 1] != [lindex $clock_ends 1])} {
-            error "the $where ends at clk transitions $clock_ends, others at $clock"
+        if {$combinational} {
+            if {[dict exists $related $input]} {
+                set known [dict get $related $input]
+                if {[lindex $known 0] != [lindex $clock_ends 0] || [lindex $known 1] != [lindex $clock_ends 1]} {
+                    error "the $where ends at $input transitions $clock_ends, others at $known"
+                }
+            }
+            dict set related $input $clock_ends
+            if {[list $input $pin] ni $pairs} { lappend pairs [list $input $pin] }
+        } else {
+            if {[llength $clock] && ([lindex $clock 0] != [lindex $clock_ends 0] || [lindex $clock 1] != [lindex $clock_ends 1])} {
+                error "the $where ends at clk transitions $clock_ends, others at $clock"
+            }
+            set clock $clock_ends
         }
-        set clock $clock_ends
         if {[dict exists $ports $pin]} {
             set known [dict get $ports $pin]
             if {[lindex $known 0] != [lindex $port_ends 0] || [lindex $known 1] != [lindex $port_ends 1]} {
@@ -137,7 +207,7 @@
         incr tables
     }
     if {!$tables} { error "no check or clock-to-output table in $path" }
-    return [dict create clock $clock ports $ports caps $caps]
+    return [dict create clock $clock ports $ports caps $caps related $related pairs $pairs]
 }
 
 # Transitions and loads of one outer point. The model's load is that of the
@@ -165,6 +235,18 @@
     puts "$point: clk [lindex [dict get $ends clock] $clock_index] ps, $found ports at their $port_end"
 }
 
+# Transitions of the combinational arcs' inputs at one outer point. The
+# input of such an arc stands where clk stands for the other arcs, so it
+# takes the first end of the point.
+proc set_related_point {ends point ports} {
+    if {![regexp {^clk_(min|max)_port_(min|max)$} $point -> related_end]} { error "unknown point $point" }
+    dict for {name range} [dict get $ends related] {
+        if {![dict exists $ports $name]} { error "the model's pin $name is no port of the block" }
+        set_input_transition [lindex $range [expr {$related_end eq "max"}]] [dict get $ports $name]
+        puts "$point: $name [lindex $range [expr {$related_end eq "max"}]] ps for its combinational arcs"
+    }
+}
+
 # ---- Block --------------------------------------------------------------------
 
 # The block from the final DEF and SPEF with its functional constraints,
@@ -190,11 +272,44 @@
     set_clock_uncertainty 0 [get_clocks clk]
     set_input_delay 0 -clock clk [all_inputs -no_clocks]
 
-    # The models hold no arc from an input to an output.
-    with_output_to_variable text \
-        {report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -format end}
-    if {![regexp {No paths found} $text]} {
-        error "a path runs from an input to an output, which no model arc covers"
+    # Every path from an input to an output must be a combinational arc of
+    # the model. The search gives one path an output, so it is repeated
+    # without the inputs already found.
+    set inputs [all_inputs -no_clocks]
+    set paths [find_timing_paths -from $inputs -to [all_outputs] -unconstrained -path_delay max \
+        -group_path_count 1000000 -endpoint_path_count 1]
+    set reached [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
+    foreach output [all_outputs] {
+        set name [get_full_name $output]
+        if {$name ni $reached} continue
+        set remaining $inputs
+        while {[llength $remaining]} {
+            set paths [find_timing_paths -from $remaining -to $output -unconstrained -path_delay max \
+                -group_path_count 1000000 -endpoint_path_count 1]
+            if {![llength $paths]} break
+            set found [lsort -unique [lmap path $paths { get_full_name [get_property $path startpoint] }]]
+            foreach input $found {
+                if {[list $input $name] ni [dict get $ends pairs]} {
+                    error "a path runs from $input to $name, which no model arc covers"
+                }
+                puts "combinational path from $input to $name"
+            }
+            set count [llength $remaining]
+            set remaining [lmap port $remaining { if {[get_full_name $port] in $found} continue; set port }]
+            if {[llength $remaining] == $count} { error "the path to $name starts at no input: $found" }
+        }
+    }
+
+    # The constraints must leave the path of each combinational arc timed,
+    # since the removal of the temporary false path in write_figures would
+    # also remove an exception of theirs between the same ports.
+    foreach pair [dict get $ends pairs] {
+        lassign $pair input output
+        foreach edge {rise fall} {
+            if {[path_figure [get_ports $input] [get_ports $output] $edge max] eq "none"} {
+                error "no timed path from $input to $output in the block with its constraints"
+            }
+        }
     }
 
     # A load set after the SPEF is timed wrongly until the SPEF is read again.
@@ -205,7 +320,7 @@
             set_point $ends $point
             read_spef $::env(SPEF)
         }
-        write_figures $out $point $period
+        write_figures $out $point $period $ends
     }
     close $out
 }
@@ -258,7 +373,7 @@
     set out [open $::env(COMPARE_FIGURES) w]
     foreach point $POINTS {
         if {$point ne "nominal"} { set_point $ends $point }
-        write_figures $out $point $PERIOD
+        write_figures $out $point $PERIOD $ends
     }
     close $out
 }
@@ -266,7 +381,10 @@
 # ---- Report -------------------------------------------------------------------
 
 # The margin is the model's pessimism: model less block for the checks and
-# the late arrival, block less model for the early one.
+# the late arrival or delay, block less model for the early one. The
+# combinational kinds are reported where either side has such an arc, and
+# such an arc with no figure on either side fails, since it comes from the
+# model's own tables.
 if {$side eq "report"} {
     set dir $::env(COMPARE_DIR)
     set failures {}
@@ -281,7 +399,7 @@
                 set file [open $path]
                 foreach line [split [string trim [read $file]] \n] {
                     lassign $line kind pin edge point value
-                    if {[llength $line] != 5 || $kind ni {setup hold early late} || $edge ni {rise fall}
+                    if {[llength $line] != 5 || $kind ni $KINDS || $edge ni {rise fall}
                         || $point ni $POINTS || ($value ne "none" && ![string is double -strict $value])} {
                         lappend failures "unparsed line in $path: $line"
                         continue
@@ -303,6 +421,10 @@
                 continue
             }
             set model [dict get $figures(model) $key]
+            if {$block eq "none" && $model eq "none" && [string match combinational_* $kind]} {
+                lappend failures "$corner $point $kind $pin $edge: no path in the model or in the block"
+                continue
+            }
             if {$block eq "none" && $model eq "none"} {
                 dict incr neither $point
                 continue
@@ -315,7 +437,7 @@
                 lappend failures "$corner $point $kind $pin $edge: model [format %.2f $model] ps, no path in the block"
                 continue
             }
-            set margin [expr {$kind eq "early" ? $block - $model : $model - $block}]
+            set margin [expr {$kind in {early combinational_early} ? $block - $model : $model - $block}]
             dict incr count "$point $kind"
             if {![dict exists $worst "$point $kind"] || $margin < [lindex [dict get $worst "$point $kind"] 0]} {
                 dict set worst "$point $kind" [list $margin "$pin $edge"]
@@ -328,8 +450,11 @@
         foreach key [dict keys $figures(model)] {
             if {![dict exists $figures(block) $key]} { lappend failures "$corner block has no figure for $key" }
         }
+        set kinds {setup hold early late}
+        set keys [concat [dict keys $figures(block)] [dict keys $figures(model)]]
+        if {[lsearch -index 1 -glob $keys combinational_*] >= 0} { lappend kinds combinational_early combinational_late }
         foreach point $POINTS {
-            foreach kind {setup hold early late} {
+            foreach kind $kinds {
                 if {![dict exists $count "$point $kind"]} {
                     lappend failures "$corner $point no $kind arc compared"
                     continue
@@ -350,7 +475,7 @@
     }
 
     set report [open $dir/model_compare.rpt w]
-    set row "%-6s %-16s %-6s %6s %18s  %s"
+    set row "%-6s %-16s %-19s %6s %18s  %s"
     puts $report [format $row corner point kind arcs "worst margin, ps" at]
     foreach line $rows {
         if {[lindex $line 1] eq "neither"} {
diff -ruN a/tests/cases/model_short_combinational.tcl b/tests/cases/model_short_combinational.tcl
--- a/tests/cases/model_short_combinational.tcl
+++ b/tests/cases/model_short_combinational.tcl
@@ -0,0 +1,95 @@
+# ------------------------------------------------------------------------------
+# model_short_combinational.tcl    Model with two optimistic combinational arcs
+# ------------------------------------------------------------------------------
+
+# Model, faulty copy, input pin and two output pins from the command line
+lassign $argv model_file faulty_file input_pin late_pin early_pin
+set SHORTENING 3.0
+
+set source [open $model_file]
+set lines [split [read $source] \n]
+close $source
+
+# Templates
+set templates {}
+set template ""
+foreach line $lines {
+    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
+    if {$template eq ""} continue
+    if {[regexp {^\s*(variable_\d)\s*:\s*(\w+)} $line -> key word]} { dict set templates $template $key $word }
+    if {[regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} { dict set templates $template $key [split $values ,] }
+    if {[regexp {^\s*\}} $line]} { set template "" }
+}
+
+# Faults: the late rising arc from the input to the first output is 3 ps
+# short at every point. The early falling arc to the second output is 3 ps
+# long, which is the optimistic side of an early time, at the largest input
+# transition and the smallest load alone.
+set faults [list \
+    [dict create pin $late_pin early 0 table cell_rise row all column all change -$SHORTENING] \
+    [dict create pin $early_pin early 1 table cell_fall row last column first change $SHORTENING]]
+
+# Table edits
+set pin ""
+set type ""
+set related ""
+set early 0
+set fault {}
+set axes {}
+set row 0
+set done {}
+set output {}
+foreach line $lines {
+    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
+    if {[regexp {^\s*timing\(\)} $line]} {
+        set type ""
+        set related ""
+        set early 0
+    }
+    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
+    regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
+    if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
+
+    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
+        foreach candidate $faults {
+            if {[dict get $candidate pin] eq $pin && $related eq $input_pin && $type eq "combinational"
+                && [dict get $candidate early] == $early && [dict get $candidate table] eq $table} {
+                set fault $candidate
+                set axes [dict get $templates $template]
+                set row 0
+                if {[list [dict get $axes variable_1] [dict get $axes variable_2]] ne {input_net_transition total_output_net_capacitance}} {
+                    error "the $type $table table of $pin has axes [dict get $axes variable_1], [dict get $axes variable_2]"
+                }
+            }
+        }
+    } elseif {[dict size $fault] && [regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} {
+        dict set axes $key [split $values ,]
+    } elseif {[dict size $fault] && [regexp {^\s*\}} $line]} {
+        lappend done "$pin [dict get $fault table]"
+        set fault {}
+    } elseif {[dict size $fault] && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
+        foreach key {index_1 index_2} {
+            if {[dict get $axes $key] ne [lsort -real [dict get $axes $key]]} { error "the $key of the $type table of $pin is not in order" }
+        }
+        set rows [llength [dict get $axes index_1]]
+        set values [split $values ,]
+        set columns [llength $values]
+        if {$columns != [llength [dict get $axes index_2]]} { error "a row of the $type table of $pin has $columns values" }
+        set targets [dict create all [lsearch -all $values *] first 0 last [expr {$columns - 1}]]
+        if {[dict get $fault row] eq "all" || $row == $rows - 1} {
+            foreach column [dict get $targets [dict get $fault column]] {
+                lset values $column [format %.3f [expr {[lindex $values $column] + [dict get $fault change]}]]
+            }
+            set line "$head[join $values ,]$tail"
+        }
+        incr row
+    }
+    lappend output $line
+}
+if {[llength $done] != 2} { error "found [llength $done] of the two tables: $done" }
+
+set target [open $faulty_file w]
+puts -nonewline $target [join $output \n]
+close $target
+puts "$input_pin to $late_pin late rising arc shortened by $SHORTENING ps at every point"
+puts "$input_pin to $early_pin early falling arc lengthened by $SHORTENING ps at the largest transition and smallest load"
