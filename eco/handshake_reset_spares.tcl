# ------------------------------------------------------------------------------
# handshake_reset_spares.tcl    Change list of the handshake reset hold, by query
# ------------------------------------------------------------------------------

# RESULTS_DIR=... ECO_START=... ECO_CHANGES_OUT=... ECO_RELEASE=... run on a
# released routed layout, from the copy of that release's sources
source [file join [file dirname [info script]] .. flow open.tcl]
read_kit $PLACE_CORNERS
read_stage $::env(ECO_START)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc through_buffers {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# ---- Registers of the handshake outputs ---------------------------------------

# Each output port is traced back through its buffers and inverters to the
# flip-flop that holds it.
set outputs {wgt_tready act_tready res_tvalid res_tlast}
set registers [dict create]
foreach port $outputs {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    set register {}
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "$port: net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[string match *DFF* [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
            set register $inst
            break
        }
        if {![through_buffers $inst]} {
            error "$port: [$inst getName] ([[$inst getMaster] getName]) is neither a buffer nor a register"
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$register eq {}} { error "$port: no register within eight buffers" }
    dict set registers $port $register
}

# ---- Reset pin ----------------------------------------------------------------

# rst_n meets one input buffer (or delay buffer), whose output carries the
# pin's own polarity.
set reset_net [[$block findBTerm rst_n] getNet]
set reset_loads [$reset_net getITerms]
if {[llength $reset_loads] != 1} { error "rst_n has [llength $reset_loads] loads, not its input buffer alone" }
set reset_buffer [[lindex $reset_loads 0] getInst]
if {![regexp {^(BUF|HB)} [[$reset_buffer getMaster] getName]]} {
    error "rst_n meets [$reset_buffer getName] ([[$reset_buffer getMaster] getName]), not a buffer"
}
set reset_buffered [[$reset_buffer findITerm Y] getNet]

# ---- Free spares --------------------------------------------------------------

# Each cluster lists its free buffers, NAND2s and inverters.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+)_(nand2|inv|buf)(_[0-9]+)?$} [$inst getName] -> cluster kind]} continue
    if {![is_spare $inst]} continue
    dict update free $cluster roles { dict lappend roles $kind [$inst getName] }
}

set release [expr {[info exists ::env(ECO_RELEASE)] ? $::env(ECO_RELEASE) : "the release"}]
set lines [list \
    "# Written by make from the routed layout of $release" \
    "# (eco/handshake_reset_spares.tcl); not edited by hand." \
    "#" \
    "# Each handshake output register loads its old data AND rst_n, from spare" \
    "# gates only: a buffer of rst_n, then for each register a NAND2 of its data" \
    "# and that buffer's output, and an INV."]

# ---- Reset branch -------------------------------------------------------------

# The four gates take rst_n from a spare buffer in the cluster nearest to the
# input buffer. The input buffer then gains one load, and its path to the
# first reset register keeps its timing: a delay cell there (release 2.1)
# could not drive the wire across the die.
set best {}
dict for {cluster roles} $free {
    if {![dict exists $roles buf] || ![llength [dict get $roles buf]]} continue
    set gap [distance [centre $reset_buffer] [centre [$block findInst [lindex [lsort [dict get $roles buf]] 0]]]]
    if {![llength $best] || $gap < [lindex $best 1]} { set best [list $cluster $gap] }
}
if {![llength $best]} { error "no spare buffer left for rst_n" }
lassign $best cluster gap
set buffers [lsort [dict get $free $cluster buf]]
set reset_spare [lindex $buffers 0]
dict set free $cluster buf [lrange $buffers 1 end]
set reset_hold "rst_n_hold"

lappend lines "" \
    [format "# rst_n: %s, %s (%.1f um from the input buffer)" \
        [$reset_buffer getName] $reset_spare [expr {$gap / double($dbu)}]] \
    "net $reset_hold" \
    "connect $reset_spare A [$reset_buffered getName]" \
    "connect $reset_spare Y $reset_hold"

# ---- Gate of each register ----------------------------------------------------

# The gate takes the free cluster nearest to the register, so that the old
# data driver, which was sized for the wire to the register, still drives
# most of it and the two spare gates drive little. Ties go to the cluster
# that adds the least wire.
foreach port $outputs {
    set register [dict get $registers $port]
    set data_pin [$register findITerm D]
    set data_net [$data_pin getNet]
    set driver [[$data_net getFirstOutput] getInst]
    set from [centre $driver]
    set to [centre $register]

    set best {}
    dict for {cluster roles} $free {
        if {![dict exists $roles nand2] || ![dict exists $roles inv]} continue
        if {![llength [dict get $roles nand2]] || ![llength [dict get $roles inv]]} continue
        set place [centre [$block findInst [lindex [lsort [dict get $roles nand2]] 0]]]
        set near [distance $place $to]
        set added [expr {[distance $from $place] + $near - [distance $from $to]}]
        if {![llength $best] || $near < [lindex $best 1]
            || ($near == [lindex $best 1] && $added < [lindex $best 2])} {
            set best [list $cluster $near $added]
        }
    }
    if {![llength $best]} { error "no spare cluster left for $port" }
    lassign $best cluster near added

    set nands [lsort [dict get $free $cluster nand2]]
    set inverters [lsort [dict get $free $cluster inv]]
    set nand [lindex $nands 0]
    set inverter [lindex $inverters 0]
    dict set free $cluster nand2 [lrange $nands 1 end]
    dict set free $cluster inv [lrange $inverters 1 end]

    set gate_net "${port}_reset_gate"
    set hold_net "${port}_reset_hold"
    lappend lines "" \
        [format "# %s: %s, %s, %s (%.1f um from the register, %.1f um of added wire)" \
            $port [$register getName] $nand $inverter [expr {$near / double($dbu)}] [expr {$added / double($dbu)}]] \
        "net $gate_net" \
        "net $hold_net" \
        "connect $nand A [$data_net getName]" \
        "connect $nand B $reset_hold" \
        "connect $nand Y $gate_net" \
        "connect $inverter A $gate_net" \
        "connect $inverter Y $hold_net" \
        "connect [$register getName] D $hold_net"
}

set handle [open $::env(ECO_CHANGES_OUT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
