# ------------------------------------------------------------------------------
# settings.tcl    Flow settings of maunder_gemv by stage
# ------------------------------------------------------------------------------

set DESIGN_NAME maunder_gemv
set NUM_CORES   8

# ---- Kit ----------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
    set PLATFORM_DIR $::env(PLATFORM_DIR)
} else {
    set PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7
}
set LIB_DIR  $PLATFORM_DIR/lib/NLDM
set LEF_DIR  $PLATFORM_DIR/lef
set TECH_LEF $LEF_DIR/asap7_tech_1x_201209.lef

# LVT is read first and gives the flip-flops; synthesis takes SLVT for late
# paths and RVT where time is spare.
set VT_ORDER {LVT SLVT RVT}
set VT_TAG   {LVT L SLVT SL RVT R}

set SC_LEFS {}
foreach vt $VT_ORDER {
    lappend SC_LEFS $LEF_DIR/asap7sc7p5t_28_[dict get $VT_TAG $vt]_1x_220121a.lef
}

# Liberty by corner, the platform's releases, macro view last
proc corner_libs {corner} {
    global LIB_DIR VT_ORDER
    set files {}
    foreach vt $VT_ORDER {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
            set file [glob -nocomplain $LIB_DIR/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
            if {[llength $file] != 1} { error "no $group $vt $corner Liberty in $LIB_DIR" }
            lappend files [lindex $file 0]
        }
    }
    lappend files $LIB_DIR/fakeram_256x64.lib
    return $files
}

# Timing at the slow corner until the clock tree is built
set PLACE_CORNERS {slow SS}
set CTS_CORNERS   {slow SS fast FF}
set SDC_FILE      constraints/func.sdc

set MACRO_MASTER fakeram_256x64
set MACRO_LEF    $LEF_DIR/fakeram_256x64.lef

# ---- Synthesis ----------------------------------------------------------------

# Flip-flops without a scan twin, latches, the negative edge and the kit's
# small-drive cells that crowd the pins are barred. Flip-flops are LVT only.
set DONT_USE_CELLS {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* DHLx*_* DLLx*_*
    SDF*_ASAP7* ICG*_ASAP7*
    DFFHQNx*_ASAP7_75t_R DFFHQNx*_ASAP7_75t_SL
}
set TIE_LOW  {TIELOx1_ASAP7_75t_L L}
set TIE_HIGH {TIEHIx1_ASAP7_75t_L H}

# ---- Layout cells -------------------------------------------------------------

# Repairs in the layout keep to scan flip-flops of LVT.
set PNR_DONT_USE_CELLS {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7* SDFL*_ASAP7* ICG*_ASAP7*
    SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL
}

# ---- Floorplan ----------------------------------------------------------------

# The margin is a whole number of rows and of M4 tracks, so that macros on the
# 2.16 um grid of the core put their M4 pins on tracks.
set CORE_UTILIZATION  54.0
set CORE_ASPECT_RATIO 1.3
set CORE_MARGIN       2.16
set SITE              asap7sc7p5t

# Scan twins by cell name; each takes the same drive and threshold.
set SCAN_TWINS {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ---- Macros -------------------------------------------------------------------

# SRAM n holds half n/4, bank (n/2)%2 and part n%2. Each row is a half and
# each pair a bank; the low part is mirrored so its pins face the high part's
# across the channel. The outer edges of a pair carry no pins, so the gap
# between pairs is narrow and leaves the west and east columns their width.
set MACRO_CHANNEL     10.0
set MACRO_PAIR_GAP    6.48
set MACRO_SPINE       10.0
set MACRO_HALO        2.0
set MACRO_ORIENT_LOW  MY
set MACRO_ORIENT_HIGH R0

# The SRAM's number from its instance name: one index n, or three of half,
# bank and part.
proc sram_number {name} {
    set indexes [regexp -all -inline {\d+} $name]
    switch [llength $indexes] {
        1       { return [lindex $indexes 0] }
        3       { lassign $indexes half bank part; return [expr {4 * $half + 2 * $bank + $part}] }
        default { error "no SRAM number in $name" }
    }
}

set KEEPOUT_SIZE   25.0
set KEEPOUT_LAYERS {M1 M2 M3 M4 M5 M6 M7}

# ---- Pins ---------------------------------------------------------------------

set PIN_LAYERS      {M4 M6}
set PIN_EDGE_MARGIN 2.0

# ---- Taps ---------------------------------------------------------------------

set TAP_CELL     TAPCELL_ASAP7_75t_L
set TAP_DISTANCE 25.0

# ---- Power grid ---------------------------------------------------------------

set POWER_NET  VDD
set GROUND_NET VSS

# Straps as layer, width, pitch, offset (um). M5 doubles over the SRAMs to
# reach their M4 supply pins; M8 and M9 carry the supply from the bumps.
set GRID_STRAPS {
    M5 0.120  5.40 0.300
    M6 0.288  5.40 0.513
    M7 0.544 10.80 2.700
    M8 1.600  8.00 1.000
    M9 1.600  8.00 1.000
}
set GRID_SRAM_STRAP {M5 0.120 2.16 0.576}
set GRID_PIN_LAYER  M9

# Cut pitches (um) that keep the stacked vias above M6 apart by the deck's
# spacing; pdngen's own arrays break it.
set GRID_CUT_PITCH {M6 0.078 M7 0.078 M8 0.114}

# ---- Routing layers -----------------------------------------------------------

set MIN_ROUTING_LAYER     M2
set MAX_ROUTING_LAYER     M7
set MIN_CLK_ROUTING_LAYER M4
set SUPPLY_LAYERS         {M8 M9}

# ---- Placement ----------------------------------------------------------------

set PLACE_DENSITY       0.62
set PLACE_TIMING_DRIVEN 1
set PLACE_SEED          1

# ---- Scan chains --------------------------------------------------------------

set SCAN_CHAINS     8
set SCAN_GROUP_TILE 10.0
set SCAN_STRIP      2.16

# ---- Spare cells --------------------------------------------------------------

# Clusters by region of the floorplan, and the cells of one cluster as kind,
# cell and copies. Each cluster also holds a tie cell.
set SPARE_CLUSTERS {west 5 east 4 spine 3 south 4 north 4}
set SPARE_MIX {
    inv   INVx1_ASAP7_75t_L   2
    buf   BUFx2_ASAP7_75t_L   1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    xor2  XOR2x1_ASAP7_75t_L  1
    sdfh  SDFHx1_ASAP7_75t_L  1
}

# A spare is a cell whose inputs are all tied and whose outputs are read by
# nothing. A spare that an ECO puts to use is one no longer.
proc is_spare {inst} {
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return 0 }
            continue
        }
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
        incr inputs
    }
    expr {$inputs > 0}
}

# ---- Clock tree ---------------------------------------------------------------

set CTS_BUFFERS       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER   BUFx12_ASAP7_75t_L
set CTS_WIRE_LAYER    M5
set CTS_MAX_SKEW      20
set SRAM_CLOCK_GATE   ICGx4_ASAP7_75t_L

# Hold repair may use the kit's delay cells, which the bar on small drives
# above shuts out, so a port needs fewer cells.
set HOLD_CELLS        {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set HOLD_SLACK_MARGIN 5

# ---- Routing ------------------------------------------------------------------

set ROUTING_ADJUSTMENT 0.25

# ---- Final --------------------------------------------------------------------

# Filler of each threshold, since a gap takes the implant of its neighbours.
set FILL_CELLS {}
foreach vt $VT_ORDER {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend FILL_CELLS ${cell}_ASAP7_75t_[dict get $VT_TAG $vt]
    }
}
