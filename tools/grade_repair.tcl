# ------------------------------------------------------------------------------
# grade_repair.tcl    Repair effort of the 1,250 MHz grade's layout
# ------------------------------------------------------------------------------

# The router's repairs run at high effort, which rebuilds the scan_en tree and
# the lanes' late logic where the normal effort only sizes cells. Each step
# takes two to three times as long. The views' constraint writer runs in
# OpenROAD, which has no such setting and repairs nothing.
if {[llength [info commands set_effort]]} {
    set_effort high
}
