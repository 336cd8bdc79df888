# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_1_global_place

set block [ord::get_db_block]

# ---- Order --------------------------------------------------------------------

# Neighbours in a chain share a clock gate wherever they can, so that the
# tree behind the gate is common to both ends of the link and hold needs no
# buffer for the clock's variation. Links ordered by location alone crossed
# gates at nearly every step and missed hold by up to 44 ps before repair.
#
# Each gate's bank is a group, and the flip-flops on the free clock form
# groups of SCAN_GROUP_TILE square. The groups are cut into SCAN_CHAINS bands
# of equal count from south to north by their centres. Each chain runs west
# along the lower half of its band and back east along the upper half, so it
# starts and ends near the scan pins on the east edge, and a group that it
# passes westward is walked backwards.
set tile [expr {round($SCAN_GROUP_TILE * [$block getDbUnitsPerMicron])}]
set groups {}
set count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set key [[$driver getInst] getName]
    } else {
        set key "free [expr {$x / $tile}] [expr {$y / $tile}]"
    }
    dict lappend groups $key [list $inst $x $y]
    incr count
}
if {$count < $SCAN_CHAINS} { error "only $count scan flip-flops" }

proc centre {members index} {
    expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member $index }]] / double([llength $members])}
}

# Within a group the flip-flops snake along strips of SCAN_STRIP height.
set strip [expr {round($SCAN_STRIP * [$block getDbUnitsPerMicron])}]
proc snake {members strip} {
    set strips {}
    foreach member $members { dict lappend strips [expr {[lindex $member 2] / $strip}] $member }
    set path {}
    set east 1
    foreach key [lsort -integer [dict keys $strips]] {
        set row [lsort -integer -index 1 [dict get $strips $key]]
        lappend path {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $path
}

set ordered {}
dict for {key members} $groups {
    lappend ordered [list [centre $members 1] [centre $members 2] [snake $members $strip]]
}
set ordered [lsort -real -index 1 [lsort -real -index 0 $ordered]]

# A group that straddles the end of a chain is split there.
set parts {}
set filled 0
set chain 0
foreach group $ordered {
    lassign $group centre_x centre_y members
    while {[llength $members]} {
        set room [expr {($chain + 1) * $count / $SCAN_CHAINS - $filled}]
        set taken [lrange $members 0 [expr {$room - 1}]]
        set members [lrange $members $room end]
        dict lappend parts $chain [list $centre_x $centre_y $taken]
        incr filled [llength $taken]
        if {$filled == ($chain + 1) * $count / $SCAN_CHAINS} { incr chain }
    }
}

set chains {}
dict for {chain chain_parts} $parts {
    set middle [expr {[llength $chain_parts] / 2}]
    set lower [lsort -real -decreasing -index 0 [lrange $chain_parts 0 [expr {$middle - 1}]]]
    set upper [lsort -real -increasing -index 0 [lrange $chain_parts $middle end]]
    set members {}
    foreach part $lower { lappend members {*}[lreverse [lindex $part 2]] }
    foreach part $upper { lappend members {*}[lindex $part 2] }
    lappend chains [lmap member $members { lindex $member 0 }]
}
if {[llength $chains] != $SCAN_CHAINS} { error "[llength $chains] chains, not $SCAN_CHAINS" }

# ---- Stitch -------------------------------------------------------------------

# scan_out is tied low in the RTL; its tie cell goes and the port moves to the
# last QN of the chain.
set report [open $REPORTS_DIR/3_2_scan_chains.rpt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port of chain $chain" }

    set previous [$scan_in getNet]
    foreach inst [lindex $chains $chain] {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set tied [$scan_out getNet]
    foreach driver [$tied getITerms] {
        set cell [$driver getInst]
        if {![string match TIE* [[$cell getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$cell getName]" }
        odb::dbInst_destroy $cell
    }
    $scan_out connect $previous
    odb::dbNet_destroy $tied

    set members [lindex $chains $chain]
    puts $report [format "chain %d  %5d flip-flops  %s .. %s" $chain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

write_stage 3_2_scan
