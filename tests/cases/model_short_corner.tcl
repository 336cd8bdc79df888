# ------------------------------------------------------------------------------
# model_short_corner.tcl    Timing model short at two table corners only
# ------------------------------------------------------------------------------

# Model, faulty copy, output pin and input pin from the command line
lassign $argv model_file faulty_file output_pin input_pin
set SHORTENING 3.0

set source [open $model_file]
set lines [split [read $source] \n]
close $source

# Templates
set templates {}
set template ""
foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template eq ""} continue
    if {[regexp {^\s*(variable_\d)\s*:\s*(\w+)} $line -> key word]} { dict set templates $template $key $word }
    if {[regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} { dict set templates $template $key [split $values ,] }
    if {[regexp {^\s*\}} $line]} { set template "" }
}

# Faults: the late rising clock-to-output of the output pin at the largest
# clk transition and the largest load, and the rising setup check of the
# input pin at the smallest clk transition and the largest input transition.
# Each table keeps every other entry, so the model is short at that one
# outer point alone.
set faults [list \
    [dict create pin $output_pin type rising_edge table cell_rise \
        axes {input_net_transition total_output_net_capacitance} row last column last] \
    [dict create pin $input_pin type setup_rising table rise_constraint \
        axes {related_pin_transition constrained_pin_transition} row first column last]]

# Table edits
set pin ""
set type ""
set early 0
set fault {}
set axes {}
set row 0
set done {}
set output {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set early 0
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }

    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template] && !$early} {
        foreach candidate $faults {
            if {[dict get $candidate pin] eq $pin && [dict get $candidate type] eq $type && [dict get $candidate table] eq $table} {
                set fault $candidate
                set axes [dict get $templates $template]
                set row 0
                if {[list [dict get $axes variable_1] [dict get $axes variable_2]] ne [dict get $fault axes]} {
                    error "the $type $table table of $pin has axes [dict get $axes variable_1], [dict get $axes variable_2]"
                }
            }
        }
    } elseif {[dict size $fault] && [regexp {^\s*(index_\d)\s*\("([^"]*)"\)} $line -> key values]} {
        dict set axes $key [split $values ,]
    } elseif {[dict size $fault] && [regexp {^\s*\}} $line]} {
        lappend done "[dict get $fault pin] [dict get $fault type]"
        set fault {}
    } elseif {[dict size $fault] && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
        foreach key {index_1 index_2} {
            if {[dict get $axes $key] ne [lsort -real [dict get $axes $key]]} { error "the $key of the $type table of $pin is not in order" }
        }
        set rows [llength [dict get $axes index_1]]
        set fault_row [expr {[dict get $fault row] eq "first" ? 0 : $rows - 1}]
        if {$row == $fault_row} {
            set values [split $values ,]
            set column [expr {[dict get $fault column] eq "first" ? 0 : [llength $values] - 1}]
            lset values $column [format %.3f [expr {[lindex $values $column] - $SHORTENING}]]
            set line "$head[join $values ,]$tail"
            puts "$pin [dict get $fault type] [dict get $fault table] shortened by $SHORTENING ps at\
                [dict get $axes variable_1] [lindex [dict get $axes index_1] $fault_row],\
                [dict get $axes variable_2] [lindex [dict get $axes index_2] $column]"
        }
        incr row
    }
    lappend output $line
}
if {[llength $done] != 2} { error "found [llength $done] of the two tables: $done" }

set target [open $faulty_file w]
puts -nonewline $target [join $output \n]
close $target
