# ------------------------------------------------------------------------------
# model_arcs.tcl    Timing model arcs rewritten from the block's timing
# ------------------------------------------------------------------------------

# The model writer leaves the derates out of the clock-to-output and clock
# tree arcs, and its checks lose the paths through the full adder's arc from
# CON to SN. Every check, clock-to-output and clock tree table of the model
# is therefore filled again from the block's own timing at each point of its
# axes, with the constraints' derates and without the clock uncertainty.
# Sourced by views.tcl in the session of one corner, after the model is
# written, with model_file naming it.

set file [open $model_file]
set lines [split [read $file] \n]
close $file

# ---- Templates ----------------------------------------------------------------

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

# The axis of a template that holds a variable, as index_1 or index_2
proc axis_of {template variable} {
    foreach number {1 2} {
        if {[dict exists $::templates $template variable_$number]
            && [dict get $::templates $template variable_$number] eq $variable} {
            return index_$number
        }
    }
    error "template $template has no $variable"
}

# ---- Tables -------------------------------------------------------------------

# Kind of each table by timing type and edge; early clock-to-output groups
# carry an sdf_cond.
set tables {}
set pin ""
set pin_caps {}
set group 0
set type ""
set transitions {}
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && ![dict exists $pin_caps $pin] && [regexp {^\s*capacitance\s*:\s*([\d.]+)} $line -> cap]} {
        dict set pin_caps $pin $cap
    }
    if {[regexp {^\s*timing\(\)} $line]} {
        incr group
        set type ""
        set early 0
        continue
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*sdf_cond\s*:} $line]} { set early 1 }
    if {$type eq "" || ![regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> table template]} continue
    if {![dict exists $templates $template]} continue
    set last $number
    while {![regexp {^\s*\}\s*$} [lindex $lines [incr last]]]} {
        if {$last >= [llength $lines]} { error "the $table table of $pin has no end" }
    }
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
    switch -glob -- "$type $table" {
        "*_rising *_constraint" {
            set kind [lindex [split $type _] 0]
            if {$kind ni {setup hold}} { error "unknown check $type at $pin" }
        }
        "rising_edge cell_*"       { set kind [expr {$early ? "early" : "late"}] }
        "min_clock_tree_path cell_*" { set kind tree_min }
        "max_clock_tree_path cell_*" { set kind tree_max }
        "* *_transition" {
            dict set transitions $group $template
            continue
        }
        "min_pulse_width *" - "minimum_period *" continue
        default { error "no rule for the $table table of $type at $pin" }
    }
    lappend tables [dict create first $number last $last pin $pin kind $kind edge $edge template $template group $group]
}

# ---- Block timing -------------------------------------------------------------

# Inputs at the clock edge and no uncertainty, so that a check is the time
# that its input needs before or after the edge at clk.
set clock  [lindex [all_clocks] 0]
set period [get_property $clock period]
set clock_port [get_ports clk]
set fall_at [get_property $clock_port arrival_max_fall]
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]

set ports {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] { dict set ports [get_full_name $port] $port }

# Points needed: clock transitions of the checks and clock tree tables,
# input transitions by port, and for each clock-to-output table the load
# points of its pin's transition table as well as its own.
set check_clock {}
set tree_clock {}
set output_clock {}
set input_slews {}
set output_loads {}
set rewritten {}
foreach table $tables {
    set template [dict get $table template]
    set pin [dict get $table pin]
    switch [dict get $table kind] {
        setup - hold {
            lappend check_clock {*}[dict get $templates $template [axis_of $template related_pin_transition]]
            dict lappend input_slews $pin {*}[dict get $templates $template [axis_of $template constrained_pin_transition]]
        }
        early - late {
            lappend output_clock {*}[dict get $templates $template [axis_of $template input_net_transition]]
            set loads [dict get $templates $template [axis_of $template total_output_net_capacitance]]
            if {![dict exists $transitions [dict get $table group]]} { error "no transition table beside the arc of $pin" }
            set other [dict get $transitions [dict get $table group]]
            lappend loads {*}[dict get $templates $other [axis_of $other total_output_net_capacitance]]
            set loads [lsort -real -unique $loads]
            dict set table loads $loads
            dict lappend output_loads $pin {*}$loads
        }
        tree_min - tree_max {
            lappend tree_clock {*}[dict get $templates $template [axis_of $template input_net_transition]]
        }
    }
    lappend rewritten $table
}
set tables $rewritten
foreach pin [dict keys $input_slews]  { dict set input_slews $pin [lsort -real -unique [dict get $input_slews $pin]] }
foreach pin [dict keys $output_loads] { dict set output_loads $pin [lsort -real -unique [dict get $output_loads $pin]] }
foreach pin [concat [dict keys $input_slews] [dict keys $output_loads]] {
    if {![dict exists $ports $pin]} { error "the model's pin $pin is no port of the block" }
}

proc rounds {points} { tcl::mathfunc::max 0 {*}[lmap {pin values} $points { llength $values }] }
proc point {values round} { lindex $values [expr {min($round, [llength $values] - 1)}] }

# Checks; a port with a check table must have a timed path.
set figures {}
foreach clock_slew [lsort -real -unique $check_clock] {
    set_input_transition $clock_slew $clock_port
    for {set round 0} {$round < [rounds $input_slews]} {incr round} {
        set by_slew {}
        dict for {pin slews} $input_slews { dict lappend by_slew [point $slews $round] [dict get $ports $pin] }
        dict for {slew objects} $by_slew { set_input_transition $slew $objects }
        dict for {pin slews} $input_slews {
            set slew [point $slews $round]
            set port [dict get $ports $pin]
            foreach edge {rise fall} {
                set late  [get_property $port slack_max_$edge]
                set early [get_property $port slack_min_$edge]
                if {![string is double -strict $late] || ![string is double -strict $early] || [regexp -nocase inf $late$early]} {
                    error "no timed path from $pin in the block"
                }
                dict set figures setup $pin $edge $clock_slew $slew [expr {$period - $late}]
                dict set figures hold  $pin $edge $clock_slew $slew [expr {-$early}]
            }
        }
    }
}
set_input_transition 0 [all_inputs -no_clocks]

# Clock tree, over every register and macro clock pin as the writer takes it
set sinks [all_registers -clock_pins]
foreach clock_slew [lsort -real -unique $tree_clock] {
    set_input_transition $clock_slew $clock_port
    foreach {edge offset} [list rise 0 fall $fall_at] {
        set early [lmap sink $sinks { get_property $sink arrival_min_$edge }]
        set late  [lmap sink $sinks { get_property $sink arrival_max_$edge }]
        set early [lsearch -all -inline -not -regexp $early {(?i)inf}]
        set late  [lsearch -all -inline -not -regexp $late {(?i)inf}]
        if {![llength $early] || ![llength $late]} { error "no clock arrival at the registers" }
        dict set figures tree_min clk $edge $clock_slew 0 [expr {[tcl::mathfunc::min {*}$early] - $offset}]
        dict set figures tree_max clk $edge $clock_slew 0 [expr {[tcl::mathfunc::max {*}$late] - $offset}]
    }
}

# Clock to output. The chip's timer adds the pin's own capacitance to its
# load, so a point of the axis is that much above the load set here. The
# SPEF is read again after each change of load, which is timed wrongly
# until then.
for {set round 0} {$round < [rounds $output_loads]} {incr round} {
    dict for {pin loads} $output_loads {
        set_load [expr {max(0.0, [point $loads $round] - [dict get $pin_caps $pin])}] [dict get $ports $pin]
    }
    read_spef $RESULTS_DIR/6_final.spef
    foreach clock_slew [lsort -real -unique $output_clock] {
        set_input_transition $clock_slew $clock_port
        dict for {pin loads} $output_loads {
            set port [dict get $ports $pin]
            foreach edge {rise fall} {
                dict set figures early $pin $edge $clock_slew [point $loads $round] [get_property $port arrival_min_$edge]
                dict set figures late  $pin $edge $clock_slew [point $loads $round] [get_property $port arrival_max_$edge]
            }
        }
    }
}

# ---- Model --------------------------------------------------------------------

# Values are rounded away from the optimistic side: down for early times,
# up for the rest.
set output [list [lindex $lines 0] \
    "/* Generated by write_timing_model. Every check, clock-to-output and clock tree */" \
    "/* table was then rewritten by flow/model_arcs.tcl from the block's own timing. */"]
set next 1
foreach table $tables {
    dict with table {
        lappend output {*}[lrange $lines $next $first]
        set axes [dict get $templates $template]
        set index_1 [dict get $axes index_1]
        set index_2 [expr {[dict exists $axes index_2] ? [dict get $axes index_2] : {0}}]
        switch $kind {
            setup - hold {
                set clock_axis [axis_of $template related_pin_transition]
            }
            early - late {
                set clock_axis [axis_of $template input_net_transition]
                set load_axis [axis_of $template total_output_net_capacitance]
                set $load_axis $loads
                lappend output "          $load_axis\(\"[join $loads ,]\");"
            }
            tree_min - tree_max {
                set clock_axis index_1
                set pin clk
            }
        }
        set down [expr {$kind in {early tree_min}}]
        set rows {}
        foreach first_value $index_1 {
            set row {}
            foreach second_value $index_2 {
                set clock_slew [expr {$clock_axis eq "index_1" ? $first_value : $second_value}]
                set other      [expr {$clock_axis eq "index_1" ? $second_value : $first_value}]
                if {![dict exists $figures $kind $pin $edge $clock_slew $other]} {
                    error "no $kind figure of $pin $edge at $clock_slew, $other"
                }
                set value [expr {[dict get $figures $kind $pin $edge $clock_slew $other] * 1000.0}]
                lappend row [format %.3f [expr {($down ? floor($value) : ceil($value)) / 1000.0}]]
            }
            lappend rows [join $row ,]
        }
        if {![dict exists $axes index_2]} { set rows [list [join $rows ,]] }
        lappend output " values(\"[join $rows "\",\\\n \""]\");"
        set next $last
    }
}
lappend output {*}[lrange $lines $next end]

set file [open $model_file.new w]
puts -nonewline $file [join $output \n]
close $file
file rename -force $model_file.new $model_file
puts "model arcs rewritten: [llength $tables] tables"
