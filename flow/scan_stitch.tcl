# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_1_global_place

set block [ord::get_db_block]

# ---- Order --------------------------------------------------------------------

# The flip-flops are cut into SCAN_CHAINS bands of equal count from south to
# north. Each chain runs west along the lower half of its band and back east
# along the upper half, so it starts and ends near the scan pins on the east
# edge.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $SCAN_CHAINS} { error "only $count scan flip-flops" }

set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $count / $SCAN_CHAINS}]
    set last  [expr {($chain + 1) * $count / $SCAN_CHAINS - 1}]
    set band  [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set upper [lsort -integer -increasing -index 1 [lrange $band $middle end]]
    lappend chains [lmap entry [concat $lower $upper] { lindex $entry 0 }]
}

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
