# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed or routed level from its DEF
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
source [file join flow $design settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists MACRO_LEFS] ? $MACRO_LEFS : {}}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps dropped from this copy, so that the cells and macros show
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# A small picture for the README; larger ones fail without a display
save_image -width 900 $::env(PICTURE_PNG)
