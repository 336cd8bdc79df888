# ------------------------------------------------------------------------------
# check_layout.tcl    Floorplan and scan targets held against a layout
# ------------------------------------------------------------------------------

# Layouts named by the environment
set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def    $::env(PLACED_DEF)
source [file join [file dirname [info script]] .. flow settings.tcl]

set results {}
proc check {name passed detail} {
    lappend ::results [list $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

proc read_layout {def} {
    if {![file exists $def]} { error "no layout $def" }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::TECH_LEF
    foreach lef [concat $::SC_LEFS [list $::MACRO_LEF]] { odb::read_lef $db $lef }
    odb::read_def [$db getTech] $def
    return [[$db getChip] getBlock]
}

proc microns {block value} { expr {double($value) / [$block getDbUnitsPerMicron]} }

# Boxes as lists {x1 y1 x2 y2} in database units
proc corners {object} { list [$object xMin] [$object yMin] [$object xMax] [$object yMax] }

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc covers {outer inner} {
    lassign $outer ox1 oy1 ox2 oy2
    lassign $inner ix1 iy1 ix2 iy2
    expr {$ox1 <= $ix1 && $oy1 <= $iy1 && $ox2 >= $ix2 && $oy2 >= $iy2}
}

# Cells, taps and macros over the core, as the utilization is defined.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

# ---- Utilization --------------------------------------------------------------

set start [utilization [read_layout $floorplan_def]]
check "starting utilization" [expr {abs($start - $CORE_UTILIZATION) <= 0.5}] \
    [format "%.2f%% against %.1f%%" $start $CORE_UTILIZATION]

set block [read_layout $placed_def]
set tech  [[$block getDataBase] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set placed [utilization $block]
check "placed utilization" [expr {$placed >= $start}] [format "%.2f%% after repair" $placed]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
check "every instance placed" [expr {!$unplaced}] "$unplaced unplaced of [llength [$block getInsts]]"

# ---- Keep-out -----------------------------------------------------------------

set keep_x1 [expr {[$die xMax] - round($KEEPOUT_SIZE * $dbu)}]
set keep_y1 [expr {[$die yMax] - round($KEEPOUT_SIZE * $dbu)}]
set keep_x2 [$die xMax]
set keep_y2 [$die yMax]
set keepout [list $keep_x1 $keep_y1 $keep_x2 $keep_y2]

set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [corners [$blockage getBBox]] $keepout]} { set hard 1 }
}
check "keep-out placement blockage" $hard [format "%.3f %.3f %.3f %.3f um" \
    {*}[lmap value [list $keep_x1 $keep_y1 $keep_x2 $keep_y2] { microns $block $value }]]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [corners $box] $keepout]} { lappend blocked [[$box getTechLayer] getName] }
}
set missing [lmap layer $KEEPOUT_LAYERS { expr {$layer in $blocked ? [continue] : $layer} }]
check "keep-out routing blockage" [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "no blockage on $missing" : "on $KEEPOUT_LAYERS"}]

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [corners [$inst getBBox]] $keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlaps [corners [$row getBBox]] $keepout]} { lappend intruders "row [$row getName]" }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps [corners $box] $keepout] && [[$box getTechLayer] getName] in $KEEPOUT_LAYERS} {
                lappend intruders "pin [$port getName]"
            }
        }
    }
}
set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps [corners $box] $keepout]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getName] in $KEEPOUT_LAYERS} { incr wires }
        }
    }
}
if {$wires} { lappend intruders "$wires supply shapes below M8" }
check "keep-out empty" [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? [lrange $intruders 0 4] : "no cell, row, pin or wire"}]

# ---- Pins ---------------------------------------------------------------------

set west_x [$die xMin]
set east_x [$die xMax]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
set spans {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] != 1} { lappend misplaced "$name has [llength $pins] pins"; continue }
    set boxes [[lindex $pins 0] getBoxes]
    set box   [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$layer ni $PIN_LAYERS} { lappend misplaced "$name on $layer" }

    if {[string match wgt_* $name]} {
        if {[$box xMin] != $west_x} { lappend misplaced "$name off the west edge" }
        if {[regexp {^wgt_tdata\[(\d+)\]$} $name -> bit]} {
            set upper [expr {$bit / 64 >= 4}]
            if {$upper != ($y > $middle)} { lappend misplaced "$name in the wrong half" }
        }
        continue
    }
    if {[$box xMax] != $east_x} { lappend misplaced "$name off the east edge" }
    if {[$box yMax] > $keep_y1} { lappend misplaced "$name beside the keep-out" }
    set group [lindex [split $name _] 0]
    if {$group ni {act clk rst res scan}} { lappend misplaced "$name is no known port" }
    if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
        dict set spans $group [list $y $y]
    }
}
set north {}
foreach group {act clk rst res scan} {
    if {![dict exists $spans $group]} { lappend misplaced "no $group pins"; continue }
    lassign [dict get $spans $group] low high
    if {$north ne "" && $high >= $north} { lappend misplaced "$group pins not south of the group before" }
    set north $low
}
check "pin sides and order" [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [lrange $misplaced 0 4] : "weight port west, others east from north to south"}]

# ---- Macros -------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $MACRO_MASTER} { dict set srams [sram_number [$inst getName]] $inst }
}
set faults {}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    lappend faults "SRAMs found: [lsort -integer [dict keys $srams]]"
} else {
    dict for {number inst} $srams {
        set expected [expr {$number % 2 ? $MACRO_ORIENT_HIGH : $MACRO_ORIENT_LOW}]
        if {[$inst getOrient] ne $expected} { lappend faults "sram $number [$inst getOrient], not $expected" }
    }
    foreach {low high} {0 1 2 3 4 5 6 7} {
        set low_box  [[dict get $srams $low] getBBox]
        set high_box [[dict get $srams $high] getBBox]
        set channel  [microns $block [expr {[$high_box xMin] - [$low_box xMax]}]]
        if {abs($channel - $MACRO_CHANNEL) > 1.0} { lappend faults "srams $low and $high have a $channel um channel" }
        if {[$low_box yMin] != [$high_box yMin]} { lappend faults "srams $low and $high are not level" }
    }
    foreach {west east} {0 2 4 6} {
        if {[[[dict get $srams $west] getBBox] xMax] >= [[[dict get $srams $east] getBBox] xMin]} {
            lappend faults "bank 0 of sram $west is not west of bank 1"
        }
    }
    foreach south {0 1 2 3} {
        if {[[[dict get $srams $south] getBBox] yMax] >= [[[dict get $srams [expr {$south + 4}]] getBBox] yMin]} {
            lappend faults "half 0 of sram $south is not south of half 1"
        }
    }
    set halo [expr {round($MACRO_HALO * $dbu) - 1}]
    dict for {number inst} $srams {
        set box  [$inst getBBox]
        set zone [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                       [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        foreach other [$block getInsts] {
            if {$other ne $inst && [overlaps [corners [$other getBBox]] $zone]} {
                lappend faults "[$other getName] in the halo of sram $number"
            }
        }
    }
}
check "SRAM band" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "two rows of mirrored pairs, half 0 south"}]

# ---- Scan chains --------------------------------------------------------------

# A chain is followed from scan_in through SI and QN, across any buffers and
# inverters that repair put in, to scan_out.
proc passes_through {inst} {
    set master [$inst getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

proc next_in_chain {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[set out [passes_through $inst]] ne ""} {
                lappend queue $out
            }
        }
    }
    return $found
}

proc reaches_port {net port} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [set out [passes_through [$iterm getInst]]] ne ""} { lappend queue $out }
        }
    }
    return 0
}

proc driven_from_port {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {$source eq "" || [passes_through $source] eq ""} { return 0 }
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && ![is_spare $inst]} { dict set scan_flops [$inst getName] 0 }
    if {[regexp {^(DFF|SDFL)} $name]} { incr plain_flops }
}
set faults {}
set lengths {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} { lappend faults "no scan_in\[$chain\]"; continue }
    set net [$scan_in getNet]
    set length 0
    while 1 {
        set next [next_in_chain $net]
        if {[llength $next] > 1} { lappend faults "chain $chain forks"; break }
        if {![llength $next]} {
            if {![reaches_port $net "scan_out\[$chain\]"]} { lappend faults "chain $chain ends before scan_out\[$chain\]" }
            break
        }
        set flop [lindex $next 0]
        if {[dict get $scan_flops [$flop getName]]} { lappend faults "[$flop getName] is in two chains"; break }
        dict set scan_flops [$flop getName] 1
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { lappend faults "chain $chain stops at [$flop getName]"; break }
    }
    lappend lengths $length
}
set left [llength [lsearch -all [dict values $scan_flops] 0]]
if {$left} { lappend faults "$left scan flip-flops in no chain" }
if {$plain_flops} { lappend faults "$plain_flops flip-flops without scan" }
set checked {}
foreach name [dict keys $scan_flops] {
    set enable [[[$block findInst $name] findITerm SE] getNet]
    if {$enable eq "NULL"} { lappend faults "$name has SE open"; break }
    if {[dict exists $checked $enable]} continue
    dict set checked $enable 1
    if {![driven_from_port $enable scan_en]} { lappend faults "$name has SE off scan_en"; break }
}
check "scan chains" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "$SCAN_CHAINS chains of $lengths flip-flops"}]

# ---- Spare cells --------------------------------------------------------------

# Each cluster of the settings must be whole, every spare apart from the
# clock tree, and none in the keep-out.
set expected [expr {[tcl::mathop::+ {*}[dict values $SPARE_CLUSTERS]] * \
    [tcl::mathop::+ {*}[lmap {kind cell copies} $SPARE_MIX { set copies }]]}]
set spares 0
set faults {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr spares
    if {[overlaps [corners [$inst getBBox]] $keepout]} { lappend faults "[$inst getName] in the keep-out" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend faults "[$inst getName] on a clock net" }
    }
}
if {$spares != $expected} { lappend faults "$spares spare cells, not $expected" }
check "spare cells" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [lrange $faults 0 4] : "$spares gates in [tcl::mathop::+ {*}[dict values $SPARE_CLUSTERS]] clusters, clear of chains, clock and keep-out"}]

# ---- Routing layers -----------------------------------------------------------

set top_signal [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set faults {}
if {$MAX_ROUTING_LAYER ne "M7"} { lappend faults "signal layers end at $MAX_ROUTING_LAYER" }
if {[[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel] < 1} { lappend faults "signal layers start below M1" }
foreach layer $SUPPLY_LAYERS {
    if {[[$tech findLayer $layer] getRoutingLevel] <= $top_signal} { lappend faults "supply layer $layer is a signal layer" }
}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer $SUPPLY_LAYERS {
    if {![dict exists $supply_layers $layer]} { lappend faults "no supply straps on $layer" }
}
# Signal wires are decoded once, for their layers and for any segment or via
# inside the keep-out.
set high_wires 0
set kept_out_wires 0
set decoder [odb::dbWireDecoder]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set vias   [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set high 0
    set inside 0
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $starts} {
            set layer [$decoder getLayer]
            set previous {}
            if {[$layer getRoutingLevel] > $top_signal} { set high 1 }
        } elseif {$op in $points} {
            set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {[llength $previous] && [$layer getName] in $KEEPOUT_LAYERS} {
                lassign $previous x1 y1
                lassign $point x2 y2
                set segment [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2) + 1}] [expr {max($y1, $y2) + 1}]]
                if {[overlaps $segment $keepout]} { set inside 1 }
            }
            set previous $point
        } elseif {$op in $vias} {
            set layer [$decoder getLayer]
            if {[llength $previous] && [overlaps [list {*}$previous {*}[lmap value $previous { expr {$value + 1} }]] $keepout]} {
                set inside 1
            }
        }
    }
    incr high_wires $high
    incr kept_out_wires $inside
}
if {$high_wires} { lappend faults "$high_wires signal nets above $MAX_ROUTING_LAYER" }
check "routing layers" [expr {![llength $faults]}] \
    [expr {[llength $faults] ? $faults : "no signal wire above $MAX_ROUTING_LAYER, supply on $SUPPLY_LAYERS"}]
check "keep-out signal wires" [expr {!$kept_out_wires}] "$kept_out_wires nets cross it below M8"

# ---- Verdict ------------------------------------------------------------------

set failed 0
foreach result $results {
    lassign $result name verdict detail
    puts [format "%-28s %-4s  %s" $name $verdict $detail]
    if {$verdict eq "FAIL"} { incr failed }
}
if {$failed} {
    puts "layout check FAILED: $failed of [llength $results]"
    exit 1
}
puts "layout check passed: [llength $results] of [llength $results]"
