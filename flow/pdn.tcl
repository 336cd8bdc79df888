# ------------------------------------------------------------------------------
# pdn.tcl    Power grid from M1 rails to the M8 and M9 mesh
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 2_4_taps

# ---- Supply nets --------------------------------------------------------------

add_global_connection -net $POWER_NET  -pin_pattern {^VDD$} -power
add_global_connection -net $GROUND_NET -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# ---- Core grid ----------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $GRID_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $GRID_STRAPS {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

set below M2
foreach {layer width pitch offset} $GRID_STRAPS {
    if {[dict exists $GRID_CUT_PITCH $below]} {
        add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch [dict get $GRID_CUT_PITCH $below]
    } else {
        add_pdn_connect -grid core -layers [list $below $layer]
    }
    set below $layer
}
add_pdn_connect -grid core -layers {M1 M2}

# ---- SRAM grid ----------------------------------------------------------------

lassign $GRID_SRAM_STRAP layer width pitch offset
# The SRAM grid stops short of the cut rows, so the last rail beside a macro
# still meets a strap.
define_pdn_grid -name sram -macro -cells $MACRO_MASTER -halo [expr {$MACRO_HALO / 2}] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers [list M4 $layer]
add_pdn_connect -grid sram -layers [list $layer M6]

pdngen

write_stage 2_5_pdn
