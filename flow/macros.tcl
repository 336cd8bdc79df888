# ------------------------------------------------------------------------------
# macros.tcl    SRAM band and the monitor keep-out
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc microns {value} { expr {double($value) / $::dbu} }

# ---- Keep-out -----------------------------------------------------------------

# The voltage and thermal monitor takes the north-east corner of the die: no
# cells, no rows and no wires of the block below M8.
set keepout [list [expr {[microns [$die xMax]] - $KEEPOUT_SIZE}] [expr {[microns [$die yMax]] - $KEEPOUT_SIZE}] \
                  [microns [$die xMax]] [microns [$die yMax]]]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
create_blockage -region $keepout
foreach layer $KEEPOUT_LAYERS {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $keepout { expr {round($value * $dbu)} }]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box yMax]] <= $keep_y1 || [microns [$box xMax]] <= $keep_x1} continue
    set site  [$row getSite]
    set sites [expr {int(floor((round($keep_x1 * $dbu) - [$box xMin]) / double([$site getWidth])))}]
    lassign [$row getOrigin] row_x row_y
    set name   [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
}

# ---- SRAM band ----------------------------------------------------------------

# Two rows of two pairs across the middle of the die: half 0 south, half 1
# north, bank 0 west. In a pair the low part is mirrored so its pins face east,
# across the channel, to the pins of the high part. The band is raised so the
# lane areas south and north of it are equal despite the keep-out.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} { dict set srams [sram_number [$inst getName]] $inst }
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    error "SRAMs found: [dict keys $srams]"
}
set master      [[dict get $srams 0] getMaster]
set sram_width  [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]

set pair_width [expr {2 * $sram_width + $MACRO_CHANNEL}]
set band_width [expr {2 * $pair_width + $MACRO_PAIR_GAP}]
set band_height [expr {2 * $sram_height + $MACRO_SPINE}]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]
set keepout_in_core [expr {($core_x2 - $keep_x1) * ($core_y2 - $keep_y1)}]

# Macros sit on a 0.432 um grid in x (sites, M3 and M5 tracks) and a 2.16 um
# grid in y (rows and M4 tracks), so their M4 pins land on tracks.
proc snap {value step origin} { expr {$origin + round(($value - $origin) / $step) * $step} }
set band_x [snap [expr {$core_x1 + ($core_width - $band_width) / 2}] 0.432 $core_x1]
set band_y [snap [expr {($core_y1 + $core_y2 - $band_height - $keepout_in_core / $core_width) / 2}] 2.16 $core_y1]

dict for {number inst} $srams {
    set half [expr {$number / 4}]
    set bank [expr {($number / 2) % 2}]
    set part [expr {$number % 2}]
    set x [expr {$band_x + $bank * ($pair_width + $MACRO_PAIR_GAP) + $part * ($sram_width + $MACRO_CHANNEL)}]
    set y [expr {$band_y + $half * ($sram_height + $MACRO_SPINE)}]
    set orient [expr {$part ? $MACRO_ORIENT_HIGH : $MACRO_ORIENT_LOW}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.432 $core_x1] [snap $y 2.16 $core_y1]] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set report [open $REPORTS_DIR/2_2_macros.rpt w]
dict for {number inst} [lsort -stride 2 -integer -index 0 $srams] {
    set box [$inst getBBox]
    puts $report [format "sram %d  %-4s %8.3f %8.3f  %s" $number [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getName]]
}
puts $report [format "keep-out %8.3f %8.3f %8.3f %8.3f" {*}$keepout]
close $report

write_stage 2_2_macros
