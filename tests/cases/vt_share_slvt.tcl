# ------------------------------------------------------------------------------
# vt_share_slvt.tcl    Final layout with most cells swapped to SLVT
# ------------------------------------------------------------------------------

# tclsh tests/cases/vt_share_slvt.tcl LAYOUT_DEF SLVT_DEF
lassign $argv layout_def slvt_def
set source [open $layout_def]
set target [open $slvt_def w]

# Two components in three take the SLVT twin of their cell.
set inside 0
set index 0
while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set inside 1 }
    if {[string match "END COMPONENTS*" $line]} { set inside 0 }
    if {$inside && [regexp {^\s*- } $line] && [incr index] % 3} {
        regsub {_ASAP7_75t_(L|R) } $line {_ASAP7_75t_SL } line
    }
    puts $target $line
}
close $source
close $target
