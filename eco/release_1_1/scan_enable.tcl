# ------------------------------------------------------------------------------
# scan_enable.tcl    Timing of scan_en through the scan_out gates
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... SPEF=... CORNER=SS|FF openroad -exit eco/release_1_1/scan_enable.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
foreach name {LAYOUT_DEF SPEF} {
    if {![file exists $::env($name)]} { error "no $name file $::env($name)" }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} { error "no corner $corner" }

# ---- Design at one corner -----------------------------------------------------

read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
foreach lib [corner_libs $corner] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

# ---- Shift constraints with scan_en free --------------------------------------

# Shift mode holds scan_en at 1 and functional mode at 0, so neither times the
# path from scan_en through the scan_out gates, which the tester meets when it
# takes the first unload bit after a capture. The shift constraints are read
# here with scan_en set free again, and only that path is judged.
set ::timing_corner $corner
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. .. constraints shift.sdc]
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(OUTSIDE_NS)]} {
    set_output_delay -clock clk -max [expr {$::env(OUTSIDE_NS) * 1000}] [get_ports scan_out*]
}
read_spef $::env(SPEF)

# ---- Paths --------------------------------------------------------------------

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set paths [find_timing_paths -from [get_ports scan_en] -to [get_ports scan_out*] \
    -path_delay $delay -group_path_count 100 -endpoint_path_count 1]
if {[llength $paths] != 8} { error "[llength $paths] paths from scan_en to scan_out, not 8" }

set worst {}
foreach path $paths {
    set slack [get_property $path slack]
    set port  [get_full_name [get_property $path endpoint]]
    puts [format "scan_en to %-12s %s %s %8.1f ps" $port $corner $check $slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $port] }
}
lassign $worst slack port
if {$slack < 0} {
    puts [format "FAIL scan_en to scan_out, %s %s slack %.1f ps at %s" $corner $check $slack $port]
    exit 1
}
puts [format "PASS scan_en to scan_out, %s %s slack %.1f ps at %s" $corner $check $slack $port]
