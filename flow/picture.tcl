# ------------------------------------------------------------------------------
# picture.tcl    Picture of the layout for the documents
# ------------------------------------------------------------------------------

# Runs in openroad from the DEF, with an offscreen display.
source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef $SC_LEFS { read_lef $lef }
read_lef $MACRO_LEF
read_def $::env(PICTURE_DEF)

# Cells, macros and signal wires; the supply grid would hide the rest, so
# its wires leave this session's copy of the design.
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
