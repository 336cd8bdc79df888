# ------------------------------------------------------------------------------
# netlist.tcl    Stitched netlist for the equivalence check
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] open.tcl]
read_kit $PLACE_CORNERS
read_stage 3_2_scan

# The RTL ties scan_out low and the chains drive it, so the check compares the
# design without these ports; their nets stay as inner wires.
set block [ord::get_db_block]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}

write_verilog -remove_cells [list $TAP_CELL] $::env(NETLIST_FILE)
