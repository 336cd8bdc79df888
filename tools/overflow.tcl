# ------------------------------------------------------------------------------
# overflow.tcl    Global route overflow of a level's clock tree database
# ------------------------------------------------------------------------------
#
# Runs the route stage's first global route on RESULTS_DIR/4_cts.odb, with the
# routing layers and layer adjustment of flow/settings.tcl in the current
# folder (the level's source tree), and prints
#
#     global route overflow <total> (<layer>:<n> ...)
#
# from laypnr's final congestion report (GRT-0096), which global_route prints
# only with -verbose. Without -verbose the router says nothing at zero
# overflow, and writes its -congestion_report_file only when overflow remains,
# so neither tells 0 from a missing figure. The usage over capacity of the
# database's gcell grid is printed beside it as a check. Nothing is written
# back to the database. The script fails if the report cannot be read.

source flow/open.tcl
if {[info exists ::env(OVERFLOW_THREADS)]} {
    set_thread_count $::env(OVERFLOW_THREADS)
}

read_kit $CTS_CORNERS
set ::clock_tree_built 1
read_stage 4_cts
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

# The router's text goes to the log and into a string. A route that ends in
# overflow may stop with an error (GRT-0116) after its report; the report is
# read all the same.
utl::teeStringBegin
set failed [catch {global_route -verbose} message]
set text [utl::teeStringEnd]

set tech [ord::get_db_tech]
set low  [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
set high [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
proc in_range {name} {
    set layer [$::tech findLayer $name]
    expr {$layer ne "NULL" && [$layer getRoutingLevel] >= $::low && [$layer getRoutingLevel] <= $::high}
}

# Final congestion report: layer, resource, demand, usage, max H / max V /
# total overflow
set total  {}
set layers {}
set in_report 0
foreach line [split $text \n] {
    if {[string match {*GRT-0096*} $line]} { set in_report 1; set total {}; set layers {}; continue }
    if {!$in_report} continue
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> name over]} {
        if {$name eq "Total"} { set total $over; set in_report 0 } elseif {[in_range $name]} { lappend layers "$name:$over" }
    }
}
if {$total eq "" || [llength $layers] == 0} {
    error "no final congestion report (GRT-0096) in the router's output[expr {$failed ? ": $message" : ""}]"
}

# Check: usage over capacity of the gcell grid that the router left in the
# database
set grid [[ord::get_db_block] getGCellGrid]
set check {}
set check_total 0
if {$grid ne "NULL"} {
    set nx [llength [$grid getGridX]]
    set ny [llength [$grid getGridY]]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || ![in_range [$layer getName]]} continue
        set over 0
        for {set x 0} {$x < $nx} {incr x} {
            for {set y 0} {$y < $ny} {incr y} {
                set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$excess > 0} { set over [expr {$over + $excess}] }
            }
        }
        lappend check "[$layer getName]:[expr {round($over)}]"
        incr check_total [expr {round($over)}]
    }
}

set result "global route overflow $total ([join $layers])"
set lines [list $result]
if {$failed} { lappend lines "router stopped: $message" }
if {[llength $check]} {
    lappend lines "gcell grid usage over capacity $check_total ([join $check])"
}
set report [open $REPORTS_DIR/4_cts_overflow.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
