# ------------------------------------------------------------------------------
# power_estimate.tcl    Standard-cell power of a trial layout
# ------------------------------------------------------------------------------

# The activity of a level's last sign-off is set on every pin of the cells
# that synthesis made, by name. Cells that the layout added (clock tree,
# repair and delay cells) take what their inputs carry, so a trial with
# another tree or other repairs is priced with the same workload.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
foreach lib [corner_libs TT] { read_liberty $lib }
read_def $::env(LAYOUT_DEF)

set ::clock_tree_built 1
read_sdc $SDC_FILE
read_spef $::env(SPEF)

# ---- Activity -----------------------------------------------------------------

set synthesized {}
set handle [open $::env(SYNTH_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s+\S+_ASAP7_75t_\S+\s+(\S+)\s*\(} $line -> name]} {
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $handle

namespace eval ::so {}
source $::env(ACTIVITY)

# The sign-off's rates are per second, and the command takes them per ns.
set_cmd_units -time ns
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $synthesized [string map {\\ {}} [get_full_name [$pin instance]]]]} continue
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
}
foreach port [get_ports *] {
    if {[get_full_name $port] eq "clk"} continue
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![info exists ::so::activity($name)]} continue
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}

# ---- Power by class -----------------------------------------------------------

set classes {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {$cell eq $MACRO_MASTER} continue
    set name [get_full_name $inst]
    switch -glob -- $cell {
        SDFH*   { set class flip-flops }
        ICG*    { set class "clock gates" }
        HB*     { set class "delay cells" }
        default {
            if {[string match clkbuf_* $name]} {
                set class "clock buffers"
            } elseif {[regexp {^(BUF|INV)} $cell]} {
                set class "other buffers"
            } else {
                set class logic
            }
        }
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    dict incr classes "$class count"
    foreach {part value} [list internal $internal switching $switching total $total] {
        if {![dict exists $classes "$class $part"]} { dict set classes "$class $part" 0.0 }
        dict set classes "$class $part" [expr {[dict get $classes "$class $part"] + $value * 1e3}]
    }
}

puts [format "%-16s %6s %10s %10s %10s" class cells "internal" "switching" "total mW"]
set sum 0.0
foreach class {flip-flops "clock buffers" "clock gates" "delay cells" "other buffers" logic} {
    if {![dict exists $classes "$class count"]} continue
    puts [format "%-16s %6d %10.3f %10.3f %10.3f" $class [dict get $classes "$class count"] \
        [dict get $classes "$class internal"] [dict get $classes "$class switching"] [dict get $classes "$class total"]]
    set sum [expr {$sum + [dict get $classes "$class total"]}]
}
puts [format "%-16s %6s %10s %10s %10.3f" "standard cells" "" "" "" $sum]
puts "pins annotated $annotated"
