# ------------------------------------------------------------------------------
# global_place.tcl    Timing-driven global placement
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 2_5_pdn
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

if {$PLACE_TIMING_DRIVEN} {
    global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED
} else {
    global_placement -density $PLACE_DENSITY -random_seed $PLACE_SEED
}

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $REPORTS_DIR/3_1_global_place.rpt
report_tns -digits 1              >> $REPORTS_DIR/3_1_global_place.rpt

write_stage 3_1_global_place
