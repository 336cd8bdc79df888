# ------------------------------------------------------------------------------
# final.tcl    Filler, final netlist, extraction and reports
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $CTS_CORNERS
set ::clock_tree_built 1
read_stage 5_2_eco
read_timing

# ---- Filler -------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Every site of every row must hold a cell, since the deck checks the implant
# and well layers that the cells draw.
set block [ord::get_db_block]
set used 0
set sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr sites [expr {([$box xMax] - [$box xMin]) / [[$row getSite] getWidth]}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr used [expr {[$master getWidth] / $site_width}]
}
if {$used != $sites} { error "[expr {$sites - $used}] sites of the rows are empty after filling" }

write_stage 6_final

# ---- Spare cells --------------------------------------------------------------

# Every cell that the spares stage placed, with its place, and whether it is
# still spare or an ECO has put it to use.
set dbu [$block getDbUnitsPerMicron]
set spares 0
set report [open $REPORTS_DIR/6_final_spares.rpt w]
puts $report [format "%-22s %-22s %9s %9s %-3s %s" instance cell x y orient state]
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![string match spare_c* $name]} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set cell [[$inst getMaster] getName]
    set state [expr {[string match TIE* $cell] ? "tie" : [is_spare $inst] ? "spare" : "in use"}]
    if {$state eq "spare"} { incr spares }
    puts $report [format "%-22s %-22s %9.3f %9.3f %-3s %s" $name $cell \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state]
}
puts $report "$spares spare gates"
close $report

# ---- Netlist ------------------------------------------------------------------

set physical [list $TAP_CELL {*}$FILL_CELLS]
write_verilog -remove_cells $physical $RESULTS_DIR/6_final.v

# ---- Extraction ---------------------------------------------------------------

# The kit has one set of rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef
read_spef $RESULTS_DIR/6_final.spef

# ---- Reports ------------------------------------------------------------------

set report $REPORTS_DIR/6_final.rpt
report_worst_slack -max -digits 1  > $report
report_wns -digits 1               >> $report
report_tns -digits 1               >> $report
report_worst_slack -min -digits 1  >> $report
report_tns -min -digits 1          >> $report
report_design_area                 >> $report
report_checks -path_delay max -digits 1 -format full_clock_expanded > $REPORTS_DIR/6_final_setup.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded > $REPORTS_DIR/6_final_hold.rpt

set clock_report_file $REPORTS_DIR/6_final_clock.rpt
source [file join [file dirname [info script]] clock_report.tcl]
