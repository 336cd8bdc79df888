# ------------------------------------------------------------------------------
# model_compare.tcl    Timing models against the block's own timing
# ------------------------------------------------------------------------------

# Side, corner and files named by the environment
set side $::env(COMPARE_SIDE)
if {$side ni {block model report}} { error "unknown side $side" }
if {$side ne "report"} { source [file join [file dirname [info script]] .. flow settings.tcl] }

# Figures are in ps at the ports: the setup and hold each input needs
# against the clock edge at clk, and the early and late arrival at each
# output. Inputs have no transition, as the models were written. A model
# may be pessimistic by any amount and optimistic by the tolerance alone.
set TOLERANCE 0.05
set PERIOD    1000.0

# A timed figure, or none where no path is timed
proc figure {port property} {
    set value [get_property $port $property]
    if {[regexp -nocase {^[-+]?inf} $value]} { return none }
    if {![string is double -strict $value]} { error "unparsed $property at [get_full_name $port]: '$value'" }
    return $value
}

# Setup from the slack of a late path with its input at 0, hold from the
# slack of an early one.
proc write_figures {file period} {
    set out [open $file w]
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
            puts $out "setup $name $edge [expr {$slack eq "none" ? $slack : [format %.4f [expr {$period - $slack}]]}]"
            set slack [figure $port slack_min_$edge]
            puts $out "hold $name $edge [expr {$slack eq "none" ? $slack : [format %.4f [expr {-$slack}]]}]"
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            puts $out "early $name $edge [figure $port arrival_min_$edge]"
            puts $out "late $name $edge [figure $port arrival_max_$edge]"
        }
    }
    close $out
}

# ---- Block --------------------------------------------------------------------

# The block from the final DEF and SPEF with its functional constraints,
# less the port drivers. The port budgets give way to inputs at the clock
# edge, and the uncertainty is left to the chip.
if {$side eq "block"} {
    set corner [dict get {SS slow FF fast} $::env(COMPARE_CORNER)]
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

    write_figures $::env(COMPARE_FIGURES) [get_property [get_clocks clk] period]
}

# ---- Model --------------------------------------------------------------------

# One instance of the model in a top of the same ports, clock propagated so
# that the arcs count from the edge at clk, loads as in the constraints.
if {$side eq "model"} {
    set model $::env(MODEL)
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

    write_figures $::env(COMPARE_FIGURES) $PERIOD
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
                    lassign $line kind pin edge value
                    if {[llength $line] != 4 || $kind ni {setup hold early late} || $edge ni {rise fall}
                        || ($value ne "none" && ![string is double -strict $value])} {
                        lappend failures "unparsed line in $path: $line"
                        continue
                    }
                    dict set found [list $kind $pin $edge] $value
                }
                close $file
            }
            set figures($source) $found
        }

        set worst {}
        set count {}
        set neither 0
        dict for {key block} $figures(block) {
            lassign $key kind pin edge
            if {![dict exists $figures(model) $key]} {
                lappend failures "$corner model has no figure for $kind $pin $edge"
                continue
            }
            set model [dict get $figures(model) $key]
            if {$block eq "none" && $model eq "none"} {
                incr neither
                continue
            }
            if {$model eq "none"} {
                lappend failures "$corner $kind $pin $edge: no arc in the model, block [format %.2f $block] ps"
                continue
            }
            if {$block eq "none"} {
                lappend failures "$corner $kind $pin $edge: model [format %.2f $model] ps, no path in the block"
                continue
            }
            set margin [expr {$kind eq "early" ? $block - $model : $model - $block}]
            dict incr count $kind
            if {![dict exists $worst $kind] || $margin < [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $margin "$pin $edge"]
            }
            if {$margin < -$TOLERANCE} {
                lappend failures [format "%s %s %s %s: model %.2f ps, block %.2f ps, %.2f ps optimistic" \
                    $corner $kind $pin $edge $model $block [expr {-$margin}]]
            }
        }
        foreach key [dict keys $figures(model)] {
            if {![dict exists $figures(block) $key]} { lappend failures "$corner block has no figure for $key" }
        }
        foreach kind {setup hold early late} {
            if {![dict exists $count $kind]} {
                lappend failures "$corner no $kind arc compared"
                continue
            }
            lassign [dict get $worst $kind] margin at
            set text [format %.2f $margin]
            if {$text eq "-0.00"} { set text 0.00 }
            lappend rows [list $corner $kind [dict get $count $kind] $text $at]
        }
        lappend rows [list $corner neither $neither "" ""]
    }

    set report [open $dir/model_compare.rpt w]
    set row "%-6s %-6s %6s %18s  %s"
    puts $report [format $row corner kind arcs "worst margin, ps" at]
    foreach line $rows {
        lassign $line corner kind arcs margin at
        if {$kind eq "neither"} {
            puts $report "$corner: $arcs input checks have no arc in the model and no path in the block"
        } else {
            puts $report [format $row $corner $kind $arcs $margin $at]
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
