# ------------------------------------------------------------------------------
# route.tcl    Global and detailed routing on M2 to M7
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $CTS_CORNERS
set ::clock_tree_built 1
read_stage 4_cts
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT

global_route -congestion_report_file $REPORTS_DIR/5_congestion.rpt
estimate_parasitics -global_routing

global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $REPORTS_DIR/5_route_drc.rpt

# The kit's LEF gives no antenna ratios, so this finds nothing here; it stops
# the flow on a platform that has them.
set antennas [check_antennas -report_file $REPORTS_DIR/5_route_antenna.rpt]
if {$antennas} { error "$antennas nets break the antenna rules" }

write_stage 5_route
