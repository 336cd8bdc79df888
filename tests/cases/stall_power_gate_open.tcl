# ------------------------------------------------------------------------------
# stall_power_gate_open.tcl    Final netlist with one clock gate always open
# ------------------------------------------------------------------------------

# tclsh tests/cases/stall_power_gate_open.tcl NETLIST OPEN_NETLIST
lassign $argv netlist open_netlist
set source [open $netlist]
set text [read $source]
close $source

# Lane 0's operand registers then load in every cycle, stalled or not.
set gate {\lane[0].row.operand_gate.gate_cell }
set start [string first $gate $text]
if {$start < 0} { error "no clock gate $gate in $netlist" }
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.ENA\([^)]*\)} $instance {.ENA(1'b1)} instance]} { error "no ENA pin on $gate" }

set target [open $open_netlist w]
puts -nonewline $target [string replace $text $start $end $instance]
close $target
puts "$gate has its enable tied high"
