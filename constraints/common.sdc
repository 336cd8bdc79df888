# ------------------------------------------------------------------------------
# common.sdc    Port drivers and delay derates of both modes
# ------------------------------------------------------------------------------

# ---- Port drivers -------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ---- On-chip variation --------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ---- SRAM view ----------------------------------------------------------------

# The SRAM has a typical view only. Its delays are scaled by the kit's own scan
# flip-flop ratios (SDFHx1 clock to QN at SS over TT: LVT 1.40, RVT 1.46; at
# FF: LVT 0.75, RVT 0.72), with 10% on the other side. Its hold checks grow by
# 10% at every corner, since a smaller one would help. A session that holds
# both corners takes the wider factor on each side.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_corner $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set sram_corner $::env(SIGNOFF_CORNER)
} elseif {[info exists ::timing_corner]} {
    set sram_corner $::timing_corner
} else {
    set sram_corner both
}
switch -glob -- [string tolower $sram_corner] {
    slow - ss* - wc* { set sram_derate {0.90 1.42} }
    fast - ff* - bc* { set sram_derate {0.74 1.10} }
    typ* - tt* - tc* { set sram_derate {0.90 1.10} }
    default          { set sram_derate {0.74 1.42} }
}
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early [lindex $sram_derate 0] -cell_delay $sram_cells
set_timing_derate -late  [lindex $sram_derate 1] -cell_delay $sram_cells
set_timing_derate -early 1.10                    -cell_check $sram_cells
set_timing_derate -late  [lindex $sram_derate 1] -cell_check $sram_cells

# ---- Port budgets -------------------------------------------------------------

source /opt/signoff/sdc.tcl
