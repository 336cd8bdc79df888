# ------------------------------------------------------------------------------
# final.tcl    Filler, extraction and the final checkpoint
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $CTS_CORNERS
set ::clock_tree_built 1
read_stage 5_route
read_timing

filler_placement $FILL_CELLS
global_connect
check_placement -verbose

write_stage 6_final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $RESULTS_DIR/6_final.spef

set report $REPORTS_DIR/6_final.rpt
report_wns -digits 1               > $report
report_tns -digits 1               >> $report
report_worst_slack -min -digits 1  >> $report
report_clock_skew                  >> $report
