# ------------------------------------------------------------------------------
# layout_faults.tcl    Placed layout with one fault per layout check
# ------------------------------------------------------------------------------

# Layouts named by the environment
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc first_placed_cell {block} {
    foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
        set cell [$block findInst $name]
        if {[[$cell getMaster] getType] eq "CORE" && [$cell getPlacementStatus] eq "PLACED"} { return $cell }
    }
    error "no placed cell"
}

# ---- Utilization --------------------------------------------------------------

# Logic cells are taken out in name order until the utilization is two points
# under the target, so under every starting utilization that passes.
# Flip-flops, buffers and inverters stay, since the scan check follows them.
set core [$block getCoreArea]
set floor [expr {($CORE_UTILIZATION - 2.0) / 100.0 * [$core dx] * [$core dy]}]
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
    if {[$master getType] ne "CORE" || [regexp {^(SDF|DFF|BUF|INV|HB|ICG)} [$master getName]]} continue
    set area [expr {$area - double([$master getWidth]) * [$master getHeight]}]
    odb::dbInst_destroy $inst
    incr removed
}
puts "$removed logic cells taken out"

set cell [first_placed_cell $block]
$cell setPlacementStatus UNPLACED
puts "[$cell getName] unplaced"

# ---- Keep-out -----------------------------------------------------------------

set cell [first_placed_cell $block]
$cell setLocation [expr {[$die xMax] - 12 * $dbu}] [expr {[$die yMax] - 12 * $dbu}]

foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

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

# ---- Spare cells --------------------------------------------------------------

foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    set spare [$block findInst $name]
    if {[is_spare $spare]} break
}
puts "[$spare getName] taken out"
odb::dbInst_destroy $spare

# ---- Signal wires -------------------------------------------------------------

# The first two signal nets by name get a wire each, one on M8 across the
# middle of the die and one on M3 into the keep-out.
proc add_wire {net layer x1 y1 x2 y2} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
    $encoder end
}

set nets {}
foreach name [lsort [lmap net [$block getNets] { $net getName }]] {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} { lappend nets $net }
    if {[llength $nets] == 2} break
}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
add_wire [lindex $nets 0] M8 [expr {$middle_x - 10 * $dbu}] $middle_y [expr {$middle_x + 10 * $dbu}] $middle_y
set wire_x [expr {[$die xMax] - 20 * $dbu}]
add_wire [lindex $nets 1] M3 $wire_x [expr {[$die yMax] - 30 * $dbu}] $wire_x [expr {[$die yMax] - 15 * $dbu}]

write_def $::env(FAULTY_DEF)
