# ------------------------------------------------------------------------------
# open.tcl    Kit, checkpoint and constraint loading for each stage
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

set RESULTS_DIR $::env(RESULTS_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
file mkdir $REPORTS_DIR

# ---- Kit ----------------------------------------------------------------------

proc read_kit {corners} {
    global TECH_LEF SC_LEFS MACRO_LEF
    read_lef $TECH_LEF
    foreach lef $SC_LEFS { read_lef $lef }
    read_lef $MACRO_LEF

    # One corner is named for the constraints, which pick the SRAM derates by it.
    define_corners {*}[dict keys $corners]
    dict for {corner lib_corner} $corners {
        foreach lib [corner_libs $lib_corner] { read_liberty -corner $corner $lib }
    }
    set_dont_use $::PNR_DONT_USE_CELLS
    if {[dict size $corners] == 1} {
        set ::timing_corner [lindex [dict keys $corners] 0]
    }
}

# ---- Checkpoints --------------------------------------------------------------

proc read_stage {name} {
    read_db $::RESULTS_DIR/$name.odb
}

proc write_stage {name} {
    write_db  $::RESULTS_DIR/$name.odb
    write_def $::RESULTS_DIR/$name.def
}

# ---- Timing -------------------------------------------------------------------

proc repair_hold {} {
    set cells [get_lib_cells [lmap cell $::HOLD_CELLS { string cat */$cell _ASAP7_75t_* }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $::HOLD_SLACK_MARGIN
    set_dont_use $cells
}

proc read_timing {} {
    global PLATFORM_DIR SDC_FILE
    read_sdc $SDC_FILE
    source $PLATFORM_DIR/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
