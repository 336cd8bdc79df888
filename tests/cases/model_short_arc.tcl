# ------------------------------------------------------------------------------
# model_short_arc.tcl    Timing model with one late clock-to-output shortened
# ------------------------------------------------------------------------------

# Model, faulty copy and output pin from the command line
lassign $argv model_file faulty_file pin_name
set SHORTENING 3.0

set source [open $model_file]
set lines [split [read $source] \n]
close $source

# The late rising clock-to-output is the rising_edge group without an
# sdf_cond; its cell_rise table loses 3 ps at every point.
set pin ""
set type ""
set early 0
set inside 0
set shortened 0
set output {}
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set early 0
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
    if {$pin eq $pin_name && $type eq "rising_edge" && !$early && [regexp {^\s*cell_rise\(} $line]} {
        set inside 1
        incr shortened
    } elseif {$inside && [regexp {^\s*\}} $line]} {
        set inside 0
    } elseif {$inside && ![regexp {^\s*index_} $line] && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] { format %.3f [expr {$value - $SHORTENING}] }]
        set line "$head[join $values ,]$tail"
    }
    lappend output $line
}
if {$shortened != 1} { error "found $shortened late rising clock-to-output tables at $pin_name" }

set target [open $faulty_file w]
puts -nonewline $target [join $output \n]
close $target
puts "$pin_name late rising clock-to-output shortened by $SHORTENING ps in $faulty_file"
