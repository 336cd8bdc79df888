# ------------------------------------------------------------------------------
# model_compare.tcl    Timing models against the block's own timing
# ------------------------------------------------------------------------------

# Side, corner and files named by the environment
set side $::env(COMPARE_SIDE)
if {$side ni {block model report}} { error "unknown side $side" }
if {$side ne "report"} { source [file join [file dirname [info script]] .. flow settings.tcl] }

# Figures are in ps at the ports: the setup and hold each input needs
# against the clock edge at clk, and the early and late arrival at each
# output. They are taken at the nominal point, with no input transition and
# the constraints' loads, and at the four outer points of the model's
# tables. A model may be pessimistic by any amount and optimistic by the
# tolerance alone.
set TOLERANCE 0.05
set PERIOD    1000.0
set POINTS    {nominal clk_min_port_min clk_min_port_max clk_max_port_min clk_max_port_max}

# A timed figure, or none where no path is timed
proc figure {port property} {
    set value [get_property $port $property]
    if {[regexp -nocase {^[-+]?inf} $value]} { return none }
    if {![string is double -strict $value]} { error "unparsed $property at [get_full_name $port]: '$value'" }
    return $value
}

# Setup from the slack of a late path with its input at 0, hold from the
# slack of an early one.
proc write_figures {out point period} {
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach side {max min} {
                set arrival [figure $port arrival_${side}_$edge]
                if {$arrival eq "none" || abs($arrival) > 1e-6} {
                    error "$name arrives at $arrival, not at the clock edge"
                }
            }
            set slack [figure $port slack_max_$edge]
            puts $out "setup $name $edge $point [expr {$slack eq "none" ? $slack : [format %.4f [expr {$period - $slack}]]}]"
            set slack [figure $port slack_min_$edge]
            puts $out "hold $name $edge $point [expr {$slack eq "none" ? $slack : [format %.4f [expr {-$slack}]]}]"
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            puts $out "early $name $edge $point [figure $port arrival_min_$edge]"
            puts $out "late $name $edge $point [figure $port arrival_max_$edge]"
        }
    }
}

# ---- Table ends ---------------------------------------------------------------

# Smallest and largest index of the model's check and clock-to-output
# tables: the transition at clk, and at each port its input transition or
# its load. One timing run sets one value a port, so every table must share
# these ends with the others of its port, and with all others at clk.
proc table_ends {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set templates {}
    set template ""
    foreach line $lines {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
        if {$template eq ""} continue
        if {[regexp {^\s*(variable_\d)\s*:\s*(\w+)} $line -> key word]} { dict set templates $template $key $word }
        if {[regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} {
            dict set templates $template $key [split [string map {" " ""} $values] ,]
        }
        if {[regexp {^\s*\}} $line]} { set template "" }
    }

    set clock {}
    set ports {}
    set caps  {}
    set pin   ""
    set type  ""
    set axes  {}
    set tables 0
    foreach line $lines {
        if {[regexp {^\s*bus\(} $line]} { set pin "" }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {$pin ne "" && ![dict exists $caps $pin] && [regexp {^\s*capacitance\s*:\s*([\d.]+)} $line -> cap]} {
            dict set caps $pin $cap
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set type ""
            continue
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} {
            if {$type ni {setup_rising hold_rising rising_edge}} continue
            if {$table ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
            if {![dict exists $templates $template]} { error "the $type $table table of $pin has no axes" }
            set axes [dict get $templates $template]
            set where "$type $table table of $pin"
            continue
        }
        if {![dict size $axes]} continue
        if {[regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} {
            dict set axes $key [split [string map {" " ""} $values] ,]
            continue
        }
        if {![regexp {^\s*\}\s*$} $line]} continue

        # Ends of one table
        set clock_ends {}
        set port_ends  {}
        foreach number {1 2} {
            if {![dict exists $axes variable_$number]} continue
            set values [lsort -real [dict get $axes index_$number]]
            set range  [list [lindex $values 0] [lindex $values end]]
            switch [dict get $axes variable_$number] {
                related_pin_transition - input_net_transition             { set clock_ends $range }
                constrained_pin_transition - total_output_net_capacitance { set port_ends $range }
                default { error "unknown axis [dict get $axes variable_$number] in the $where" }
            }
        }
        if {![llength $clock_ends] || ![llength $port_ends]} { error "the $where lacks a transition or load axis" }
        if {[llength $clock] && ([lindex $clock 0] != [lindex $clock_ends 0] || [lindex $clock 1] != [lindex $clock_ends 1])} {
            error "the $where ends at clk transitions $clock_ends, others at $clock"
        }
        set clock $clock_ends
        if {[dict exists $ports $pin]} {
            set known [dict get $ports $pin]
            if {[lindex $known 0] != [lindex $port_ends 0] || [lindex $known 1] != [lindex $port_ends 1]} {
                error "the $where ends at $port_ends, others of $pin at $known"
            }
        }
        dict set ports $pin $port_ends
        set axes {}
        incr tables
    }
    if {!$tables} { error "no check or clock-to-output table in $path" }
    return [dict create clock $clock ports $ports caps $caps]
}

# Transitions and loads of one outer point. The model's load is that of the
# net and of its own pin, so the net takes the table's load less the pin's.
proc set_point {ends point} {
    if {![regexp {^clk_(min|max)_port_(min|max)$} $point -> clock_end port_end]} { error "unknown point $point" }
    set clock_index [expr {$clock_end eq "max"}]
    set port_index  [expr {$port_end eq "max"}]
    set_input_transition [lindex [dict get $ends clock] $clock_index] [get_ports clk]
    set found 0
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        if {![dict exists $ends ports $name]} continue
        set_input_transition [lindex [dict get $ends ports $name] $port_index] $port
        incr found
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        if {![dict exists $ends ports $name]} continue
        set load [expr {[lindex [dict get $ends ports $name] $port_index] - [dict get $ends caps $name]}]
        set_load [expr {max(0.0, $load)}] $port
        incr found
    }
    if {$found != [dict size [dict get $ends ports]]} { error "the model has pins that are no ports of the block" }
    puts "$point: clk [lindex [dict get $ends clock] $clock_index] ps, $found ports at their $port_end"
}

# ---- Block --------------------------------------------------------------------

# The block from the final DEF and SPEF with its functional constraints,
# less the port drivers. The port budgets give way to inputs at the clock
# edge, and the uncertainty is left to the chip.
if {$side eq "block"} {
    set corner [dict get {SS slow FF fast} $::env(COMPARE_CORNER)]
    set ends [table_ends $::env(MODEL)]
    read_lef $TECH_LEF
    foreach lef $SC_LEFS { read_lef $lef }
    read_lef $MACRO_LEF
    define_corners $corner
    foreach lib [corner_libs $::env(COMPARE_CORNER)] { read_liberty -corner $corner $lib }
    set ::timing_corner $corner
    set ::clock_tree_built 1
    read_def $::env(LAYOUT_DEF)

    read_spef $::env(SPEF)
    read_sdc $::env(COMPARE_SDC)
    source $PLATFORM_DIR/setRC.tcl
    read_spef $::env(SPEF)

    set_clock_uncertainty 0 [get_clocks clk]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]

    # The models hold no arc from an input to an output.
    with_output_to_variable text \
        {report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained -format end}
    if {![regexp {No paths found} $text]} {
        error "a path runs from an input to an output, which no model arc covers"
    }

    # A load set after the SPEF is timed wrongly until the SPEF is read again.
    set period [get_property [get_clocks clk] period]
    set out [open $::env(COMPARE_FIGURES) w]
    foreach point $POINTS {
        if {$point ne "nominal"} {
            set_point $ends $point
            read_spef $::env(SPEF)
        }
        write_figures $out $point $period
    }
    close $out
}

# ---- Model --------------------------------------------------------------------

# One instance of the model in a top of the same ports, clock propagated so
# that the arcs count from the edge at clk, loads as in the constraints.
if {$side eq "model"} {
    set model $::env(MODEL)
    set ends [table_ends $model]
    read_liberty $model

    set file [open $::env(NETLIST)]
    set netlist [read $file]
    close $file
    set names  {}
    set header {}
    foreach {line direction range name} \
        [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
        lappend names $name
        lappend header "$direction $range$name;"
    }
    if {![llength $names]} { error "no ports found in $::env(NETLIST)" }
    set wrapper [file rootname $::env(COMPARE_FIGURES)].v
    set file [open $wrapper w]
    puts $file "module model_compare ([join $names {, }]);"
    puts $file [join $header \n]
    puts $file "$DESIGN_NAME block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design model_compare

    create_clock -name clk -period $PERIOD [get_ports clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]

    set loads 0
    set file [open $::env(COMPARE_SDC)]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_load\s} $line]} {
            eval $line
            incr loads
        }
    }
    close $file
    if {!$loads} { error "no output loads in $::env(COMPARE_SDC)" }

    set out [open $::env(COMPARE_FIGURES) w]
    foreach point $POINTS {
        if {$point ne "nominal"} { set_point $ends $point }
        write_figures $out $point $PERIOD
    }
    close $out
}

# ---- Report -------------------------------------------------------------------

# The margin is the model's pessimism: model less block for the checks and
# the late arrival, block less model for the early one.
if {$side eq "report"} {
    set dir $::env(COMPARE_DIR)
    set failures {}
    set rows {}
    foreach corner {SS FF} {
        foreach source {block model} {
            set path $dir/${source}_$corner.txt
            set found {}
            if {![file exists $path]} {
                lappend failures "no figures $path"
            } else {
                set file [open $path]
                foreach line [split [string trim [read $file]] \n] {
                    lassign $line kind pin edge point value
                    if {[llength $line] != 5 || $kind ni {setup hold early late} || $edge ni {rise fall}
                        || $point ni $POINTS || ($value ne "none" && ![string is double -strict $value])} {
                        lappend failures "unparsed line in $path: $line"
                        continue
                    }
                    dict set found [list $point $kind $pin $edge] $value
                }
                close $file
            }
            set figures($source) $found
        }

        set worst   {}
        set count   {}
        set neither {}
        dict for {key block} $figures(block) {
            lassign $key point kind pin edge
            if {![dict exists $figures(model) $key]} {
                lappend failures "$corner $point model has no figure for $kind $pin $edge"
                continue
            }
            set model [dict get $figures(model) $key]
            if {$block eq "none" && $model eq "none"} {
                dict incr neither $point
                continue
            }
            if {$model eq "none"} {
                lappend failures "$corner $point $kind $pin $edge: no arc in the model, block [format %.2f $block] ps"
                continue
            }
            if {$block eq "none"} {
                lappend failures "$corner $point $kind $pin $edge: model [format %.2f $model] ps, no path in the block"
                continue
            }
            set margin [expr {$kind eq "early" ? $block - $model : $model - $block}]
            dict incr count "$point $kind"
            if {![dict exists $worst "$point $kind"] || $margin < [lindex [dict get $worst "$point $kind"] 0]} {
                dict set worst "$point $kind" [list $margin "$pin $edge"]
            }
            if {$margin < -$TOLERANCE} {
                lappend failures [format "%s %s %s %s %s: model %.2f ps, block %.2f ps, %.2f ps optimistic" \
                    $corner $point $kind $pin $edge $model $block [expr {-$margin}]]
            }
        }
        foreach key [dict keys $figures(model)] {
            if {![dict exists $figures(block) $key]} { lappend failures "$corner block has no figure for $key" }
        }
        foreach point $POINTS {
            foreach kind {setup hold early late} {
                if {![dict exists $count "$point $kind"]} {
                    lappend failures "$corner $point no $kind arc compared"
                    continue
                }
                lassign [dict get $worst "$point $kind"] margin at
                set text [format %.2f $margin]
                if {$text eq "-0.00"} { set text 0.00 }
                lappend rows [list $corner $point $kind [dict get $count "$point $kind"] $text $at]
            }
        }
        set counts [lsort -unique [lmap point $POINTS { expr {[dict exists $neither $point] ? [dict get $neither $point] : 0} }]]
        if {[llength $counts] == 1} {
            lappend rows [list $corner neither "$counts at every point"]
        } else {
            lappend rows [list $corner neither [join [lmap point $POINTS { string cat "$point " \
                [expr {[dict exists $neither $point] ? [dict get $neither $point] : 0}] }] {, }]]
        }
    }

    set report [open $dir/model_compare.rpt w]
    set row "%-6s %-16s %-6s %6s %18s  %s"
    puts $report [format $row corner point kind arcs "worst margin, ps" at]
    foreach line $rows {
        if {[lindex $line 1] eq "neither"} {
            lassign $line corner - text
            puts $report "$corner: input checks with no arc in the model and no path in the block, $text"
        } else {
            puts $report [format $row {*}$line]
        }
    }
    puts $report "[llength $failures] failures, tolerance $TOLERANCE ps"
    foreach failure $failures { puts $report "FAIL $failure" }
    close $report
    set file [open $dir/model_compare.rpt]
    puts -nonewline [read $file]
    close $file
    if {[llength $failures]} { exit 1 }
}
