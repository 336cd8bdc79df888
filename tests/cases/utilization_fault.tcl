# ------------------------------------------------------------------------------
# utilization_fault.tcl    Floorplan of a netlist that gained cells
# ------------------------------------------------------------------------------

# Layouts named by the environment
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]

# Buffers are added until the utilization is one point over the ceiling of a
# fixed core, so the starting utilization must fail.
set core    [$block getCoreArea]
set ceiling [expr {($CORE_UTILIZATION_MAX + 1.0) / 100.0 * [$core dx] * [$core dy]}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
while {$area <= $ceiling} {
    odb::dbInst_create $block $buffer utilization_fault_[incr added]
    set area [expr {$area + double([$buffer getWidth]) * [$buffer getHeight]}]
}
puts "$added cells added"

write_def $::env(FAULTY_DEF)
