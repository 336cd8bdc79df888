# ------------------------------------------------------------------------------
# scan_swap.tcl    Flip-flops replaced by their scan twins
# ------------------------------------------------------------------------------

# SDFH has only QN, as the plain flip-flop does, so data keeps its polarity. SE
# goes to scan_en now. SI reads the flip-flop's own QN until the chains are
# stitched after global placement, so that no input floats in between.
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFFHQNx\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    set twin [[ord::get_db] findMaster [dict get $SCAN_TWINS $plain]_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "no scan twin of [[$inst getMaster] getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend unscanned [$inst getName]
    }
}
if {[llength $unscanned]} { error "flip-flops without a scan twin: [lrange $unscanned 0 9]" }
puts "scan swap: $swapped flip-flops"
