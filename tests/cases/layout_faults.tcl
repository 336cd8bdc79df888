# ------------------------------------------------------------------------------
# layout_faults.tcl    Placed layout with one fault per layout check
# ------------------------------------------------------------------------------

# PLACED_DEF=... FAULTY_DEF=... openroad -exit tests/cases/layout_faults.tcl
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---- Keep-out -----------------------------------------------------------------

foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set cell [$block findInst $inst]
    if {[[$cell getMaster] getType] eq "CORE" && [$cell getPlacementStatus] eq "PLACED"} break
}
$cell setLocation [expr {[$die xMax] - 12 * $dbu}] [expr {[$die yMax] - 12 * $dbu}]

foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} { odb::dbObstruction_destroy $obstruction }
}

# ---- Pins ---------------------------------------------------------------------

place_pin -pin_name {wgt_tdata[300]} -layer M4 -force_to_die_boundary \
    -location [list [expr {double([$die xMin]) / $dbu}] 10.0]

# ---- SRAM band ----------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER && [sram_number [$inst getName]] == 0} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# ---- Scan chains --------------------------------------------------------------

foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set flop [$block findInst $inst]
    if {[string match SDFH* [[$flop getMaster] getName]]} break
}
[$flop findITerm SI] disconnect

write_def $::env(FAULTY_DEF)
