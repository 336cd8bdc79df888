# ------------------------------------------------------------------------------
# synth.tcl    Synthesis of maunder_gemv for gatesyn
# ------------------------------------------------------------------------------

lassign $argv result_dir
set rtl_files [lrange $argv 1 end]
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $NUM_CORES

# ---- Libraries ----------------------------------------------------------------

# The first library sets the time unit (ps), so the macro view comes last.
read_liberty {*}[corner_libs SS]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
set_dont_use -quiet $DONT_USE_CELLS
set_tie_cells -low $TIE_LOW -high $TIE_HIGH -per_port

# ---- Design -------------------------------------------------------------------

# Registers stay as written, with their own polarity, so that the netlist pairs
# register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $DESIGN_NAME {*}$rtl_files
link_design $DESIGN_NAME

read_sdc -read_dir /opt/signoff $SDC_FILE

# An always-enabled clock gate is kept only under dont_touch.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {![llength $clock_gates]} { error "no clock gate instance found" }
set_dont_touch $clock_gates

# ---- Build --------------------------------------------------------------------

synthesize -stages $result_dir/synth_stages
write_netlist $result_dir/1_synth.v

# ---- Reports ------------------------------------------------------------------

report_results                  > $result_dir/reports/synth_results.rpt
report_cell_usage -flat         > $result_dir/reports/synth_cells.rpt
report_design_area              > $result_dir/reports/synth_area.rpt
report_checks -path_count 20    > $result_dir/reports/synth_paths.rpt
report_estimate -path_count 20  > $result_dir/reports/synth_estimate.rpt

set counts {LVT 0 SLVT 0 RVT 0 macro 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        default        { dict incr counts macro }
    }
}
set total 0
foreach count [dict values $counts] { incr total $count }
set report [open $result_dir/reports/synth_vt.rpt w]
dict for {flavor count} $counts {
    puts $report [format "%-6s %7d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-6s %7d" total $total]
close $report
