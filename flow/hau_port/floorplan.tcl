# ----------------------------------------------------------------------------
# floorplan.tcl  Port partition outline and pin bands
# ----------------------------------------------------------------------------

# Outline
set core_right  [expr {$CORE_MARGIN + $CORE_WIDTH}]
set core_top    [expr {$CORE_MARGIN + $CORE_HEIGHT}]
set die_width   [expr {$core_right + $CORE_MARGIN}]
set die_height  [expr {$core_top + $CORE_MARGIN}]

initialize_floorplan -site $PLACE_SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN $core_right $core_top]

# Capture and launch flops in a band at their pins, RX in the west half and
# TX in the east half. The band is inclusive, so other cells may share it.
proc pin_band {name registers x0 x1} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set y0    $::CORE_MARGIN
    set y1    [expr {$::CORE_MARGIN + $::PIN_BAND_HEIGHT}]

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                              [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers {
        $group addInst $register
    }
    puts "band $name: [llength $registers] registers, x $x0 to $x1 um"
}

set core_middle [expr {$CORE_MARGIN + $CORE_WIDTH / 2.0}]

proc registers_of {cells} {
    lsort -unique [lmap cell $cells { if {[get_full_name $cell] eq ""} continue; sta::sta_to_db_inst $cell }]
}

set capture [registers_of [get_fanout -from [get_ports {rx_data[*] rx_valid rx_start}] -endpoints_only -only_cells]]
pin_band rx_capture $capture $CORE_MARGIN $core_middle

set launch [registers_of [get_fanin -to [get_ports {tx_data[*] tx_valid tx_start}] -startpoints_only -only_cells]]
pin_band tx_launch $launch $core_middle $core_right
