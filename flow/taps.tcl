# ------------------------------------------------------------------------------
# taps.tcl    Well taps and end caps
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 2_3_pins

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

write_stage 2_4_taps
