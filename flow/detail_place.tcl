# ------------------------------------------------------------------------------
# detail_place.tcl    Legal placement and placed timing at SS
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_4_resize
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_5_place

# ---- Reports ------------------------------------------------------------------

estimate_parasitics -placement
set report $REPORTS_DIR/3_5_place.rpt
report_wns -digits 1                   > $report
report_tns -digits 1                   >> $report
report_worst_slack -min -digits 1      >> $report
report_design_area                     >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -format summary                    >> $report
report_checks -path_delay max -digits 1 > $REPORTS_DIR/3_5_place_paths.rpt

set block [ord::get_db_block]
set counts {cells 0 SLVT 0 LVT 0 RVT 0 taps 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { dict incr counts taps; continue }
    dict incr counts cells
    switch -glob -- [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set out [open $report a]
dict for {key value} $counts { puts $out [format "%-6s %7d" $key $value] }
puts $out [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $out
