# ------------------------------------------------------------------------------
# checks.tcl    Constraint, macro and supply checks after stitching
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_2_scan

set failures {}
proc fail {text} { lappend ::failures $text }

# ---- Constraints that match nothing -------------------------------------------

# Each pattern of every query in the constraints must find an object on its
# own, so that one good name cannot hide a stale one beside it.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::checked_QUERY {*}$options -quiet $pattern]]} {
                fail "QUERY $pattern matches nothing"
            }
        }
        ::checked_QUERY {*}$args
    }]
}
read_timing
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}

# ---- Unconstrained endpoints --------------------------------------------------

set block [ord::get_db_block]
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} { lappend endpoints $pin }
    }
}
# A register input that a tie cell drives loads a constant, so the register
# serves no function. It fails apart from the other unconstrained endpoints,
# under its own name.
proc tied {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
    set driver [[$iterm getNet] getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

set unconstrained 0
set constant 0
foreach pin $endpoints {
    if {[get_property $pin slack_max] > 1e29} {
        if {[tied $pin]} {
            if {[incr constant] <= 20} { fail "register input [get_full_name $pin] is driven by a tie cell" }
        } elseif {[incr unconstrained] <= 20} {
            fail "unconstrained endpoint [get_full_name $pin]"
        }
    }
}
if {$unconstrained > 20} { fail "[expr {$unconstrained - 20}] more unconstrained endpoints" }
if {$constant > 20} { fail "[expr {$constant - 20}] more register inputs driven by a tie cell" }

# ---- Macros -------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { fail "macro $name leaves the core" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    set number [sram_number $name]
    set orient [expr {$number % 2 ? $MACRO_ORIENT_HIGH : $MACRO_ORIENT_LOW}]
    if {[$inst getOrient] ne $orient} { fail "macro $name is [$inst getOrient], not $orient" }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other overlap"
        }
    }
    foreach blockage [$block getBlockages] {
        set keepout [$blockage getBBox]
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
            [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            fail "macro $name lies in a placement blockage"
        }
    }
    lappend macros $name $box
}
if {[llength $macros] != 16} { fail "[expr {[llength $macros] / 2}] macros, not 8" }

# ---- Supplies -----------------------------------------------------------------

set supply [dict create POWER $POWER_NET GROUND $GROUND_NET]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply $type]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply $type]} {
            if {[incr unconnected] <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply $type]" }
        }
    }
}
foreach net [list $POWER_NET $GROUND_NET] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fail "grid of $net: $message" }
}

# ---- Verdict ------------------------------------------------------------------

set report [open $REPORTS_DIR/checks.rpt w]
puts $report "endpoints checked  [llength $endpoints]"
puts $report "macros checked     [expr {[llength $macros] / 2}]"
puts $report "inputs tied        $constant register inputs driven by a tie cell"
foreach text $failures { puts $report "FAIL $text" }
puts $report [expr {[llength $failures] ? "checks FAILED" : "checks passed"}]
close $report
if {[llength $failures]} { error "[llength $failures] flow checks failed" }
