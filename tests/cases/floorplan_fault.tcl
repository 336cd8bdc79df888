# ------------------------------------------------------------------------------
# floorplan_fault.tcl    Floorplan of a netlist that lost cells
# ------------------------------------------------------------------------------

# Layouts named by the environment
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]

# Cells are taken out in name order until the utilization is one point under
# the target, twice the tolerance of the check. The faulty placed layout is
# two points under, so it stays below this floorplan too.
set core [$block getCoreArea]
set floor [expr {($CORE_UTILIZATION - 1.0) / 100.0 * [$core dx] * [$core dy]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set removed 0
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {$area < $floor} break
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    incr removed
}
puts "$removed cells taken out"

write_def $::env(FAULTY_DEF)
