# ------------------------------------------------------------------------------
# scan_shift.tcl    Final netlist and the expected scan chains
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... NETLIST=... CHAINS=... openroad -exit scripts/scan_shift.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
if {![file exists $::env(LAYOUT_DEF)]} { error "no layout $::env(LAYOUT_DEF)" }
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

# ---- Netlist ------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# ---- Chains -------------------------------------------------------------------

# Each step goes from a net to the SI pins that it reaches through buffers
# and inverters, and counts the inverters on the way.
proc next_stage {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inversions]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB|INV)} $master kind]} {
                set output [[$inst findITerm Y] getNet]
                lappend queue $output [expr {$inversions + ($kind eq "INV")}]
            }
        }
    }
    return $found
}

# Spare flip-flops stand outside the chains.
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} { incr flops }
}
set faults {}
set traced 0
set chains [open $::env(CHAINS) w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    while 1 {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            lappend faults "chain $chain branches to [llength $next] ends after $length flip-flops"
            break
        }
        lassign [lindex $next 0] kind object added
        incr inversions $added
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends at $object" }
            break
        }
        if {[incr length] > $flops} {
            lappend faults "chain $chain runs in a loop"
            break
        }
        incr inversions
        set net [[$object findITerm QN] getNet]
    }
    incr traced $length
    puts $chains "+chain${chain}_length=$length +chain${chain}_invert=[expr {$inversions % 2}]"
    puts [format "chain %d  %5d flip-flops  %3d inversions" $chain $length $inversions]
}
close $chains

if {$traced != $flops} { lappend faults "$traced of $flops scan flip-flops are on the chains" }

foreach fault $faults { puts "scan chain fault: $fault" }
if {[llength $faults]} { exit 1 }
