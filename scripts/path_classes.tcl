# ------------------------------------------------------------------------------
# path_classes.tcl    Worst setup slack of the floorplan's path classes
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... SPEF=... openroad -exit scripts/path_classes.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
define_corners slow
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
set ::timing_corner slow
set ::clock_tree_built 1
foreach file [list $::env(LAYOUT_DEF) $::env(SPEF)] {
    if {![file exists $file]} { error "no file $file" }
}
read_def $::env(LAYOUT_DEF)
read_sdc $SDC_FILE
read_spef $::env(SPEF)

# ---- Classes ------------------------------------------------------------------

# Each class is a set of start points and a set of end points, found by
# cell type and instance name; an empty set stops the script.
set sram_cells [get_cells -filter "ref_name == $MACRO_MASTER" *]
foreach cell [all_registers -cells] { set register([get_full_name $cell]) 1 }
proc registers {pattern} {
    set cells [lmap cell [get_cells $pattern] {
        expr {[info exists ::register([get_full_name $cell])] ? $cell : [continue]}
    }]
    if {![llength $cells]} { error "no registers match $pattern" }
    return $cells
}
proc pins {cells names} {
    lmap pin [get_pins -of_objects $cells] {
        expr {[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}] in $names ? $pin : [continue]}
    }
}
proc clock_pins {cells} { pins $cells {CLK clk} }
proc data_pins  {cells} { pins $cells {D addr_in we_in ce_in wd_in} }

set classes [list \
    "SRAM inputs"                   {}                                                [data_pins $sram_cells] \
    "SRAM outputs to read data"     [clock_pins $sram_cells]                          [data_pins [registers activations.read_data*]] \
    "read data to broadcast"        [clock_pins [registers activations.read_data*]]   [data_pins [registers broadcast.*]] \
    "broadcast to lane operands"    [clock_pins [registers broadcast.*]]              [data_pins [registers lane*activation_q*]] \
    "stall register to its loads"   [clock_pins [registers control.stall_q*]]         {} \
    "weight head to lane segments"  {}                                                [data_pins [registers lane*segment_q*]] \
    "lane stages"                   [clock_pins [registers lane*]]                    [data_pins [registers lane*]] \
    "every path"                    {}                                                {}]
if {![llength $sram_cells]} { error "no $MACRO_MASTER in the layout" }

# ---- Report -------------------------------------------------------------------

puts [format "%-30s %12s  %s" class "slack (ps)" "worst end point"]
foreach {name from to} $classes {
    set options {}
    if {[llength $from]} { lappend options -from $from }
    if {[llength $to]}   { lappend options -to $to }
    set path [find_timing_paths {*}$options -path_delay max -group_path_count 1]
    if {![llength $path]} { error "no path in class $name" }
    set slack [get_property [lindex $path 0] slack]
    set end   [get_full_name [get_property [lindex $path 0] endpoint]]
    puts [format "%-30s %12.1f  %s" $name $slack $end]
}
