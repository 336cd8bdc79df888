# ------------------------------------------------------------------------------
# scan_shift_broken.tcl    Final layout with one scan flip-flop bypassed
# ------------------------------------------------------------------------------

# LAYOUT_DEF=... BROKEN_DEF=... openroad -exit tests/cases/scan_shift_broken.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]

# The first flip-flop by name whose SI is driven straight from another
# flip-flop's QN takes that one's SI net instead, which drops it from the chain.
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set flop [$block findInst $name]
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set shift_in [$flop findITerm SI]
    foreach driver [[$shift_in getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"} {
            set bypassed [$driver getInst]
            $shift_in disconnect
            $shift_in connect [[$bypassed findITerm SI] getNet]
            puts "[$flop getName] now bypasses [$bypassed getName]"
            write_def $::env(BROKEN_DEF)
            exit 0
        }
    }
}
error "no flip-flop to bypass"
