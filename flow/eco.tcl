# ------------------------------------------------------------------------------
# eco.tcl    Metal-only changes and timing repair after routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $CTS_CORNERS
set ::clock_tree_built 1
read_stage 5_route
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
define_process_corner -ext_model_index 0 X

set block      [ord::get_db_block]
set start_time [clock seconds]
set corners    {slow SS fast FF}

# ---- Timing and snapshots -----------------------------------------------------

# Worst slacks and limit violations of each corner on extracted wires. The
# timer counts limit violations over both corners, and the count of each
# corner from its report must agree with it.
proc eco_timing {} {
    global RESULTS_DIR PLATFORM_DIR corners
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef $RESULTS_DIR/5_2_eco.spef
    dict for {corner name} $corners { read_spef -corner $corner $RESULTS_DIR/5_2_eco.spef }

    set timing {}
    dict for {corner name} $corners {
        dict set timing $corner setup [worst_slack -max -corner $corner]
        dict set timing $corner hold  [worst_slack -min -corner $corner]
        foreach {limit option} {slew -max_slew cap -max_capacitance} {
            sta::redirect_string_begin
            report_check_types $option -violators -corner $corner
            dict set timing $corner $limit [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
        }
    }
    foreach {limit total} [list slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]] {
        set counted [expr {[dict get $timing slow $limit] + [dict get $timing fast $limit]}]
        if {($total > 0) != ($counted > 0)} {
            error "$limit violations: the timer counts $total, the corner reports $counted"
        }
    }
    return $timing
}

# Setup slack at SS and hold slack at FF through each pin, or "-" where no
# timed path passes
proc pin_slacks {names} {
    set slacks {}
    foreach name $names {
        set row {}
        foreach {corner delay} {slow max fast min} {
            set pin [get_pins -quiet $name]
            set paths [expr {[llength $pin] ? [find_timing_paths -through $pin -path_delay $delay -corner $corner] : {}}]
            lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
        }
        dict set slacks $name $row
    }
    return $slacks
}

# Setup at SS, hold at FF, slew and capacitance at both
proc violations {timing} {
    set found {}
    if {[dict get $timing slow setup] < 0} { lappend found setup }
    if {[dict get $timing fast hold] < 0}  { lappend found hold }
    foreach limit {slew cap} {
        if {[dict get $timing slow $limit] + [dict get $timing fast $limit] > 0} { lappend found $limit }
    }
    return $found
}

proc cell_place {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    return $places
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Cells added, removed, resized and moved between two snapshots
proc cell_changes {before after} {
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added [list $name {*}$place]
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $place 0]} {
            dict lappend changes resized [list $name [lindex $old 0] [lindex $place 0]]
        }
        if {[lrange $old 1 end] ne [lrange $place 1 end]} {
            dict lappend changes moved [list $name {*}[lrange $old 1 end] {*}[lrange $place 1 end]]
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} { dict lappend changes removed [list $name [lindex $place 0]] }
    }
    return $changes
}

# Routing of each net in a DEF, everything after its first line
proc def_wires {file} {
    set wires {}
    set inside 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            set inside [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^    - (\S+)} $line -> name]} {
            dict set wires $name ""
        } else {
            dict append wires $name $line\n
        }
    }
    close $handle
    return $wires
}

# ---- Routing of changed nets --------------------------------------------------

# Wires of the given nets are removed and routed again; every other wire is
# loaded as it stands.
proc route_again {nets} {
    global block REPORTS_DIR MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $REPORTS_DIR/5_2_eco_drc.rpt
    if {[file size $REPORTS_DIR/5_2_eco_drc.rpt] > 0} {
        error "routing violations remain, see $REPORTS_DIR/5_2_eco_drc.rpt"
    }
    set antennas [check_antennas -report_file $REPORTS_DIR/5_2_eco_antenna.rpt]
    if {$antennas} { error "$antennas nets break the antenna rules" }
}

# ---- Change list --------------------------------------------------------------

# One change a line; # starts a comment:
#   net NAME                 a new net
#   connect INST PIN NET     PIN leaves its net, if any, for NET
#   disconnect INST PIN      PIN leaves its net
# The change is metal-only. Existing cells and spares are reconnected, and
# nothing is placed, so a change that would need a new cell (an open input,
# a net with loads and no driver, two drivers on a net) is refused.
set change_file [expr {[info exists ::env(ECO_CHANGES)] ? $::env(ECO_CHANGES) : ""}]
set change_lines {}
if {$change_file ne ""} {
    set handle [open $change_file]
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {[llength $words]} { lappend change_lines $number $words }
    }
    close $handle
    if {![llength $change_lines]} { error "$change_file holds no change" }
}

proc refuse {number text} {
    set place [expr {$number eq "" ? $::change_file : "$::change_file line $number"}]
    error "$place: $text; no change is made"
}

proc spare {inst} {
    regexp {^spare_c[0-9]+_} [$inst getName]
}

proc change_pin {number inst_name pin_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { refuse $number "unknown instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        refuse $number "unknown pin $pin_name of $inst_name ([[$inst getMaster] getName])"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        refuse $number "$inst_name/$pin_name is a supply pin"
    }
    return $iterm
}

# The spares stage marks the spare gates and their tie nets dont_touch to keep
# the repairs off them, and odb then refuses to reconnect them. The mark is
# lifted for the one change and set again after it.
proc reconnect {iterm net} {
    set marked {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    if {$net ne "NULL"} { $iterm connect $net }
    foreach object $marked { $object setDoNotTouch 1 }
}

proc net_name {net} {
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

set connections {}
set touched_pins {}
set touched_nets {}
set cells_routed [cell_places]

# ---- Timing of the routed layout ----------------------------------------------

set timing_routed [eco_timing]
set timing_changed {}

# ---- Changes ------------------------------------------------------------------

set changed_pins {}
foreach {number words} $change_lines {
    if {[lindex $words 0] in {connect disconnect} && [llength $words] > 2} {
        lappend changed_pins [lindex $words 1]/[lindex $words 2]
    }
}
set changed_pins  [lsort -unique $changed_pins]
set slacks_routed [pin_slacks $changed_pins]

if {[llength $change_lines]} {
    global_route -start_incremental

    foreach {number words} $change_lines {
        set kind [lindex $words 0]
        switch -- $kind {
            net {
                if {[llength $words] != 2} { refuse $number "net takes one name" }
                set name [lindex $words 1]
                if {[$block findNet $name] ne "NULL"} { refuse $number "net $name exists" }
                odb::dbNet_create $block $name
            }
            connect {
                if {[llength $words] != 4} { refuse $number "connect takes an instance, a pin and a net" }
                lassign $words - inst_name pin_name name
                set iterm [change_pin $number $inst_name $pin_name]
                set net [$block findNet $name]
                if {$net eq "NULL"} { refuse $number "unknown net $name" }
                if {[$net isSpecial]} { refuse $number "$name is a supply net" }
                set old [$iterm getNet]
                if {$old eq $net} { refuse $number "$inst_name/$pin_name is already on $name" }
                reconnect $iterm $net
                lappend connections [list $inst_name/$pin_name [net_name $old] $name [spare [$iterm getInst]]]
                lappend touched_pins $iterm
                lappend touched_nets {*}[lsearch -all -inline -not [list [net_name $old] $name] -]
            }
            disconnect {
                if {[llength $words] != 3} { refuse $number "disconnect takes an instance and a pin" }
                lassign $words - inst_name pin_name
                set iterm [change_pin $number $inst_name $pin_name]
                set old [$iterm getNet]
                if {$old eq "NULL"} { refuse $number "$inst_name/$pin_name is not connected" }
                reconnect $iterm NULL
                lappend connections [list $inst_name/$pin_name [$old getName] - [spare [$iterm getInst]]]
                lappend touched_pins $iterm
                lappend touched_nets [$old getName]
            }
            add - insert - swap - resize {
                refuse $number "$kind would place a new cell; a metal-only change takes a spare"
            }
            default {
                refuse $number "not understood: [lindex $words 0]"
            }
        }
    }

    # Whole list checked before any wire is touched
    foreach iterm $touched_pins {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL"} {
            refuse "" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open, which would need a tie cell"
        }
    }
    set touched_nets [lsort -unique $touched_nets]
    foreach name $touched_nets {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
        }
        if {$drivers > 1} { refuse "" "net $name would have $drivers drivers" }
        if {$drivers == 0 && $loads > 0} { refuse "" "net $name would keep its loads ($loads) without a driver, which would need a new cell" }
    }

    route_again $touched_nets

    set moved [cell_changes $cells_routed [cell_places]]
    dict for {kind cells} $moved {
        if {[llength $cells]} { error "the change list left [llength $cells] cells $kind" }
    }
    set timing_changed [eco_timing]
}

# ---- Repair -------------------------------------------------------------------

set timing_before [expr {[llength $timing_changed] ? $timing_changed : $timing_routed}]
set found [violations $timing_before]
set timing_repaired {}
set repair_changes [dict create added {} removed {} resized {} moved {}]
set repaired_nets {}

if {[llength $found]} {
    set cells_before [cell_places]
    set pins_before  [net_pins]
    global_route -start_incremental

    if {"slew" in $found || "cap" in $found} { repair_design }
    if {"setup" in $found} { repair_timing -setup -skip_cell_moves }
    if {"hold" in $found}  { repair_hold }

    # Cells that the repair left as they were are locked, so that only new
    # and resized cells move when the rows are legalised.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [dict get $cells_before $name] eq [cell_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set repair_changes [cell_changes $cells_before [cell_places]]
    set pins_after [net_pins]
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend repaired_nets $name
        }
    }
    foreach change [concat {*}[dict values [dict remove $repair_changes removed]]] {
        foreach iterm [[$block findInst [lindex $change 0]] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend repaired_nets [$net getName] }
        }
    }
    set repaired_nets [lsort -unique $repaired_nets]
    route_again $repaired_nets
    set timing_repaired [eco_timing]
}

write_stage 5_2_eco

# ---- Wires --------------------------------------------------------------------

# Nets whose wires differ from the routed layout's, besides those routed again
set rerouted [lsort -unique [concat $touched_nets $repaired_nets]]
set shifted {}
if {[llength $rerouted]} {
    set wires_routed [def_wires $RESULTS_DIR/5_route.def]
    set wires_eco    [def_wires $RESULTS_DIR/5_2_eco.def]
    dict for {name wire} $wires_eco {
        if {$name in $rerouted} continue
        if {![dict exists $wires_routed $name] || [dict get $wires_routed $name] ne $wire} {
            lappend shifted $name
        }
    }
}

# ---- Report -------------------------------------------------------------------

set columns [list routed $timing_routed]
if {[llength $timing_changed]}  { lappend columns "after changes" $timing_changed }
if {[llength $timing_repaired]} { lappend columns "after repair" $timing_repaired }

set lines [list "ECO of $DESIGN_NAME on 5_route" ""]
lappend lines [format "%-28s %s" "Change list" [expr {$change_file eq "" ? "none" : $change_file}]]
lappend lines [format "%-28s %d s" "Run time" [expr {[clock seconds] - $start_time}]] ""

set header [format "%-28s" "Timing"]
dict for {title timing} $columns { append header [format " %14s" $title] }
lappend lines $header
foreach {key label} {setup "setup slack %s (ps)" hold "hold slack %s (ps)" slew "slew violations %s" cap "capacitance violations %s"} {
    dict for {corner name} $corners {
        set row [format "%-28s" [format $label $name]]
        dict for {title timing} $columns {
            set value [dict get $timing $corner $key]
            append row [format " %14s" [expr {$key in {setup hold} ? [format %.1f $value] : $value}]]
        }
        lappend lines $row
    }
}
lappend lines ""
set left [violations [lindex $columns end]]

if {![llength $connections] && ![llength $found]} {
    lappend lines "No violation was found and no change was made." \
        "The routed layout is written through unchanged, with no net routed again."
} else {
    lappend lines "Connections changed: [llength $connections]"
    foreach change $connections {
        lassign $change pin old new spare
        lappend lines [format "  %-40s %-24s -> %-24s %s" $pin $old $new [expr {$spare ? "spare" : ""}]]
    }
    if {[llength $changed_pins]} {
        set slacks_end [pin_slacks $changed_pins]
        lappend lines "" "Slack through the changed pins (ps)" \
            [format "  %-40s %10s %10s %10s %10s" pin "setup SS" after "hold FF" after]
        foreach name $changed_pins {
            lassign [dict get $slacks_routed $name] setup_routed hold_routed
            lassign [dict get $slacks_end $name] setup_end hold_end
            lappend lines [format "  %-40s %10s %10s %10s %10s" $name $setup_routed $setup_end $hold_routed $hold_end]
        }
    }
    lappend lines "" "Violations before repair: [expr {[llength $found] ? [join $found {, }] : {none, so no repair was run}}]"
    set micron [$block getDbUnitsPerMicron]
    foreach kind [expr {[llength $found] ? {added resized moved removed} : {}}] {
        set cells [dict get $repair_changes $kind]
        lappend lines "Cells $kind by the repair: [llength $cells]"
        foreach cell $cells {
            set cell [lmap value $cell { expr {[string is integer -strict $value] ? [format %.3f [expr {double($value) / $micron}]] : $value} }]
            switch $kind {
                added   { lappend lines [format "  %-40s %-24s %9s %9s %s" {*}$cell] }
                resized { lappend lines [format "  %-40s %-24s -> %s" {*}$cell] }
                moved   { lappend lines [format "  %-40s %9s %9s %-3s -> %9s %9s %s" {*}$cell] }
                removed { lappend lines [format "  %-40s %s" {*}$cell] }
            }
        }
    }
    lappend lines "" "Nets routed again: [llength $rerouted]"
    foreach name $rerouted { lappend lines "  $name" }
    lappend lines "" "Other nets whose wires the router changed: [llength $shifted]"
    foreach name $shifted { lappend lines "  $name" }
    lappend lines "" "Violations at the end: [expr {[llength $left] ? [join $left {, }] : {none}}]"
}

set handle [open $REPORTS_DIR/5_2_eco.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {[llength $left]} { error "violations remain after the ECO: [join $left {, }]" }
