# ------------------------------------------------------------------------------
# pins.tcl    Port pins on the west and east edges
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 2_2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc microns {value} { expr {double($value) / $::dbu} }

# ---- Pin order ----------------------------------------------------------------

# West edge, south to north: weight segments 0 to 3, the handshake at mid
# height, then segments 4 to 7. Bits rise northwards within a segment.
set west {}
for {set bit 0} {$bit < 256} {incr bit} { lappend west "wgt_tdata\[$bit\]" }
lappend west wgt_tvalid wgt_tuser wgt_tready
for {set bit 256} {$bit < 512} {incr bit} { lappend west "wgt_tdata\[$bit\]" }

# East edge, north to south below the keep-out: activation, clock, reset,
# result, scan.
set east {act_tready act_tvalid act_tuser act_tlast}
for {set bit 127} {$bit >= 0} {incr bit -1} { lappend east "act_tdata\[$bit\]" }
lappend east clk rst_n res_tready res_tvalid res_tlast
for {set bit 63} {$bit >= 0} {incr bit -1} { lappend east "res_tdata\[$bit\]" }
lappend east scan_en
for {set bit 0} {$bit < 8} {incr bit} { lappend east "scan_in\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend east "scan_out\[$bit\]" }

# ---- Placement ----------------------------------------------------------------

# Pins alternate between the layers, each on its nearest free track, spread
# evenly from the first position to the last.
proc track_y {layer y} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin count step
    set index [expr {max(0, min($count - 1, round(($y * $::dbu - $origin) / double($step))))}]
    expr {($origin + $index * $step) / double($::dbu)}
}

proc place_edge {ports x first last} {
    set count [llength $ports]
    set pitch [expr {($last - $first) / double($count - 1)}]
    set taken {}
    for {set index 0} {$index < $count} {incr index} {
        set layer [lindex $::PIN_LAYERS [expr {$index % [llength $::PIN_LAYERS]}]]
        set y [track_y $layer [expr {$first + $index * $pitch}]]
        if {[dict exists $taken $layer,$y]} { error "two pins on one $layer track at $y" }
        dict set taken $layer,$y 1
        place_pin -pin_name [lindex $ports $index] -layer $layer -location [list $x $y] -force_to_die_boundary
    }
}

set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
place_edge $west $die_x1 [expr {$die_y1 + $PIN_EDGE_MARGIN}] [expr {$die_y2 - $PIN_EDGE_MARGIN}]
place_edge $east $die_x2 [expr {$die_y2 - $KEEPOUT_SIZE - $PIN_EDGE_MARGIN}] [expr {$die_y1 + $PIN_EDGE_MARGIN}]

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

write_stage 2_3_pins
