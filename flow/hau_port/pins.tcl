# ----------------------------------------------------------------------------
# pins.tcl  Port partition pin plan
# ----------------------------------------------------------------------------

set die_box    [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set die_width  [expr {[$die_box dx] / double($dbu)}]
set die_middle [expr {$die_width / 2.0}]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}

# Bus bits in index order, cut into lane groups of eight
proc lane_groups {bus} {
    set bits [lsort -integer [lmap name [port_names "$bus\[*\]"] { scan $name "$bus\[%d\]" }]]
    set groups {}
    for {set first 0} {$first < [llength $bits]} {incr first 8} {
        lappend groups [lmap bit [lrange $bits $first $first+7] { format "%s\[%d\]" $bus $bit }]
    }
    return $groups
}

# One slot of the south edge for each lane group, and the control group in
# the middle slot, all in ascending order
proc south_half {x0 x1 bus control} {
    set groups [lane_groups $bus]
    set slots  [linsert $groups [expr {[llength $groups] / 2}] $control]
    set width  [expr {($x1 - $x0) / [llength $slots]}]
    set slot   0
    foreach names $slots {
        set begin [format %.3f [expr {$x0 + $slot * $width}]]
        set end   [format %.3f [expr {$begin + $width}]]
        set_io_pin_constraint -region bottom:$begin-$end -pin_names $names
        set_io_pin_constraint -group -order -pin_names $names
        incr slot
    }
}

# South edge: RX in the west half, TX in the east half
south_half 0 $die_middle rx_data {rx_rst_n rx_valid rx_clk rx_start}
south_half $die_middle $die_width tx_data {tx_rst_n tx_valid tx_clk tx_fwd_clk tx_start}

# North edge: responses west, above the RX path; requests and write data
# east, above the TX path; clk_core in the middle
set west_end   [format %.3f [expr {$die_middle - 1.0}]]
set east_begin [format %.3f [expr {$die_middle + 1.0}]]

set_io_pin_constraint -region top:0-$west_end \
    -pin_names [port_names {rsp_* lnk_* core_rst test_* scan_*}]
set_io_pin_constraint -region top:$west_end-$east_begin -pin_names [port_names clk_core]
set_io_pin_constraint -region top:$east_begin-$die_width \
    -pin_names [port_names {lreq_* wdp_*}]

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -exclude left:* -exclude right:*
