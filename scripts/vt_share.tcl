# ------------------------------------------------------------------------------
# vt_share.tcl    Standard cells of the layout by threshold voltage
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... openroad -exit scripts/vt_share.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
if {![file exists $::env(LAYOUT_DEF)]} { error "no layout $::env(LAYOUT_DEF)" }
read_def $::env(LAYOUT_DEF)

set SLVT_LIMIT_PCT 35.0

# ---- Count --------------------------------------------------------------------

# Counted are the standard cells of the netlist: logic, flip-flops, clock
# gates, buffers, ties and the spare gates. Macros, taps, filler and decap are left out, since
# filler and decap take the threshold of their neighbours and would dilute the
# share.
set count {SL 0 L 0 R 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $flavour
}

# ---- Share --------------------------------------------------------------------

set total [tcl::mathop::+ {*}[dict values $count]]
if {[llength $unknown]} { error "cells of no known threshold: [lsort -unique $unknown]" }
if {$total == 0} { error "no standard cells in $::env(LAYOUT_DEF)" }

foreach {flavour name} {SL SLVT L LVT R RVT} {
    puts [format "%-5s %6d cells  %5.1f%%" $name [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $total}]]
}
puts [format "%-5s %6d cells" all $total]

set share [expr {100.0 * [dict get $count SL] / $total}]
puts [format "slvt_share_pct %.1f" $share]
if {$share > $SLVT_LIMIT_PCT} {
    puts [format "FAIL SLVT share %.1f%% exceeds %.0f%%" $share $SLVT_LIMIT_PCT]
    exit 1
}
puts [format "PASS SLVT share %.1f%% within %.0f%%" $share $SLVT_LIMIT_PCT]
