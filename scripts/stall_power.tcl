# ------------------------------------------------------------------------------
# stall_power.tcl    Standard-cell power of one bench window
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... SPEF=... VCD=... POWER=... openroad -exit scripts/stall_power.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
package require json
foreach name {LAYOUT_DEF SPEF VCD} {
    if {![file exists $::env($name)]} { error "no $name file $::env($name)" }
}

# ---- Design at the typical corner ---------------------------------------------

read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
foreach lib [corner_libs TT] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
read_spef $::env(SPEF)

# ---- Activity -----------------------------------------------------------------

# Every pin must take its activity from the window.
read_vcd -scope maunder_gemv_tb/dut $::env(VCD)
with_output_to_variable annotation { report_activity_annotation }
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} { error "no activity annotation report" }
if {$unannotated > 0} { error "$unannotated pins without activity from $::env(VCD)" }

# ---- Power --------------------------------------------------------------------

report_power -digits 4

# The SRAM macros and pads are taken out, and standard cells are the rest.
with_output_to_variable report { report_power -format json -digits 6 }
set groups [json::json2dict $report]
set total  [dict get $groups Total total]
set macro  [dict get $groups Macro total]
set pad    [dict get $groups Pad total]
set cells  [expr {1e3 * ($total - $macro - $pad)}]

set result [open $::env(POWER) w]
puts $result [format "standard_cell_power_mw %.4f" $cells]
puts $result [format "macro_power_mw         %.4f" [expr {1e3 * $macro}]]
close $result
puts [format "standard-cell power %.4f mW over %s" $cells $::env(VCD)]
