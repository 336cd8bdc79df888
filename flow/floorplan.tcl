# ------------------------------------------------------------------------------
# floorplan.tcl    Outline, rows and tracks from the netlist
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_verilog $RESULTS_DIR/1_synth.v
link_design $DESIGN_NAME
read_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- Area of the netlist ------------------------------------------------------

# Flip-flops are counted at the size of their scan twin, which replaces them
# below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFFHQNx\d+)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} {
        set master [$db findMaster [dict get $SCAN_TWINS $plain]_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---- Outline ------------------------------------------------------------------

# The core is sized so that cells, taps and macros fill CORE_UTILIZATION of it,
# at a height of CORE_ASPECT_RATIO times the width:
#   core area = (cells + taps + macros) / utilization
#   width     = sqrt(core area / aspect ratio), height = aspect ratio x width
# Every row gets two end caps and a tap each 2 x TAP_DISTANCE. Rows through
# the SRAM band are cut into five pieces, which adds eight end caps and leaves
# pieces too short for an inner tap.
#
# The plan's first estimate of 6,700 um2 of cells, 5,618 um2 of SRAM
# (8 x 16.72 x 42 um) and 150 um2 of taps gave 22,900 um2, or 133 x 172 um.
# The first synthesis of the RTL has 19,908 cells of 3,890 um2 once scanned:
#   (3,890 + 131 + 5,618) / 0.54 = 17,850 um2, a core of 117.2 x 152.3 um
# inside the margin of CORE_MARGIN. The report of this stage gives the figures
# of each run.
foreach lib [$db getLibs] {
    set site [$lib findSite $SITE]
    if {$site ne "NULL"} break
}
set sram_height [expr {double([[$db findMaster $MACRO_MASTER] getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set tap_master  [$db findMaster $TAP_CELL]
set tap_area    [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]

set utilization [expr {$CORE_UTILIZATION / 100.0}]
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width  [expr {sqrt($core_area / $CORE_ASPECT_RATIO)}]
    set core_height [expr {$CORE_ASPECT_RATIO * $core_width}]
    set rows        [expr {round($core_height / $row_height)}]
    set band_rows   [expr {round((2 * $sram_height + $MACRO_SPINE + 2 * $MACRO_HALO) / $row_height)}]
    set taps        [expr {2 * $rows + 8 * $band_rows + ($rows - $band_rows) * $core_width / (2 * $TAP_DISTANCE)}]
    set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_height [expr {$rows * $row_height}]
set sites       [expr {round($core_area / $core_height / $site_width)}]
set core_width  [expr {$sites * $site_width}]

set margin $CORE_MARGIN
initialize_floorplan -site $SITE \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

set report [open $REPORTS_DIR/2_1_floorplan.rpt w]
puts $report [format "cell area (scan)   %10.1f um2" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "tap estimate       %10.1f um2  (%d taps)" [expr {$taps * $tap_area}] [expr {round($taps)}]]
puts $report [format "core               %10.3f x %.3f um = %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                %10.3f x %.3f um" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
close $report

# ---- Scan flip-flops ----------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

write_stage 2_1_floorplan
