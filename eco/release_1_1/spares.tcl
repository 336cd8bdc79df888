# ------------------------------------------------------------------------------
# spares.tcl    Change list of the scan_out gate, by query
# ------------------------------------------------------------------------------

# RESULTS_DIR=... ECO_CHANGES_OUT=... run on the released routed layout
source [file join [file dirname [info script]] .. .. flow open.tcl]
read_kit $PLACE_CORNERS
read_stage 5_route

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ---- Spare functions ----------------------------------------------------------

# The gate is a NAND2 and an INV. The INV drives the port, because every
# port that switches must meet a buffer or an inverter and no other logic,
# so a NOR2 or an AOI21 with its other inputs left tied low can't take its
# place. Each kind lists the cell and the pins that the change takes.
set nand_kinds {NAND2x1 {A B}}
set inverter_kinds {INVx1 A}

proc spare_function {inst kinds} {
    set master [[$inst getMaster] getName]
    set rank 0
    foreach {cell pins} $kinds {
        if {[string match ${cell}_* $master]} { return [list $rank $pins] }
        incr rank
    }
    return {}
}

# Free spares by cluster, each as name, rank and pins
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster] || ![is_spare $inst]} continue
    foreach {role kinds} [list nand $nand_kinds inverter $inverter_kinds] {
        set function [spare_function $inst $kinds]
        if {[llength $function]} {
            dict update free $cluster roles {
                dict lappend roles $role [list [$inst getName] {*}$function]
            }
        }
    }
}
dict for {cluster roles} $free {
    foreach role {nand inverter} {
        set cells [expr {[dict exists $roles $role] ? [dict get $roles $role] : {}}]
        dict set free $cluster $role [lsort -index 1 -integer [lsort -index 0 $cells]]
    }
}

# ---- Scan enable nets ---------------------------------------------------------

# The nets of the scan_en tree that carry scan_en itself, found through its
# buffers and inverters. The port's own net is left out, so that the port
# keeps its input buffer as its only load.
set enable_nets {}
set queue [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    if {!$inverted && ![llength [$net getBTerms]]} { lappend enable_nets $net }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] kind]} {
            lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]
        }
    }
}
if {![llength $enable_nets]} { error "no buffered scan_en net" }

proc nearest_enable {point} {
    set best {}
    foreach net $::enable_nets {
        foreach iterm [$net getITerms] {
            set gap [distance $point [centre [$iterm getInst]]]
            if {![llength $best] || $gap < [lindex $best 1]} { set best [list $net $gap] }
        }
    }
    lindex $best 0
}

# ---- Gate of each chain -------------------------------------------------------

# Each chain's port buffer feeds a NAND with scan_en and an inverter, which
# then drives the port. The gate takes the cluster nearest to the port buffer
# that still has both functions free. The NANDs of one cluster share the
# scan_en net nearest to the first of them, so that no more nets change.
set cluster_enable [dict create]
set lines [list \
    "# Written by make eco-changes (eco/release_1_1/spares.tcl) from the" \
    "# release 1.0 routed layout; not edited by hand." \
    "#" \
    "# scan_out\[c\] = end of chain c AND scan_en, from spare gates only."]

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set place [centre $buffer]

    set best {}
    dict for {cluster roles} $free {
        if {![llength [dict get $roles nand]] || ![llength [dict get $roles inverter]]} continue
        set gap [distance $place [centre [$block findInst [lindex [dict get $roles nand] 0 0]]]]
        if {![llength $best] || $gap < [lindex $best 1]} { set best [list $cluster $gap] }
    }
    if {![llength $best]} { error "no spare cluster left for chain $chain" }
    set cluster [lindex $best 0]

    set nand_list [dict get $free $cluster nand]
    set inverter_list [dict get $free $cluster inverter]
    lassign [lindex $nand_list 0] nand - nand_pins
    lassign [lindex $inverter_list 0] inverter - inverter_pin
    dict set free $cluster nand [lrange $nand_list 1 end]
    dict set free $cluster inverter [lrange $inverter_list 1 end]
    lassign $nand_pins data_pin enable_pin
    if {![dict exists $cluster_enable $cluster]} {
        dict set cluster_enable $cluster [nearest_enable [centre [$block findInst $nand]]]
    }
    set enable [dict get $cluster_enable $cluster]

    set chain_net "scan_chain_end_$chain"
    set gate_net  "scan_out_gate_$chain"
    lappend lines "" \
        [format "# scan_out\[%d\]: %s, %s, %s (%.1f um from the port buffer)" \
            $chain [$buffer getName] $nand $inverter [expr {[lindex $best 1] / double($dbu)}]] \
        "net $chain_net" \
        "net $gate_net" \
        "connect [$buffer getName] Y $chain_net" \
        "connect $nand $data_pin $chain_net" \
        "connect $nand $enable_pin [$enable getName]" \
        "connect $nand Y $gate_net" \
        "connect $inverter $inverter_pin $gate_net" \
        "connect $inverter Y [$port_net getName]"
}

set handle [open $::env(ECO_CHANGES_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
