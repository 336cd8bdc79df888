# ------------------------------------------------------------------------------
# resize.tcl    Port buffers and electrical repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_3_spares
read_timing

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
    -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design

write_stage 3_4_resize
