# ----------------------------------------------------------------------------
# clock_tree.tcl  Port partition link clock branches by lane group
# ----------------------------------------------------------------------------

# Lane group of a south-edge port: eight data bits a group, and valid and
# start in the control group
proc lane_group {port} {
    if {[regexp {\[([0-9]+)\]$} $port -> bit]} {
        return [expr {$bit / 8}]
    }
    return control
}

proc inst_center_um {names} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $names]
    list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

# Capture or launch registers of the south-edge data ports, by lane group
proc port_registers {ports side} {
    set groups {}
    foreach port [get_ports $ports] {
        if {$side eq "rx"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            dict lappend groups [lane_group [get_full_name $port]] [get_full_name $cell]
        }
    }
    return $groups
}

# The clock mux moves to its clock pin. A root buffer beside it drives one
# leaf buffer per lane group, placed at its registers, and the extra loads
# given. Every other load of the mux moves behind a second root buffer,
# whose net the tree builder takes. The mux, both roots, the lane branch and its nets are kept from the
# tree builder and from repair, and the mux and lane cells take the fastest
# threshold voltage to keep the capture flops within their insertion limit.
proc build_lane_branches {side port mux groups {extra_loads {}}} {
    set block    [ord::get_db_block]
    set dbu      [$block getDbUnitsPerMicron]
    set mux_inst [$block findInst $mux]
    set root_net [[$mux_inst findITerm $::CLOCK_OUTPUT_PIN] getNet]

    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row_y   [expr {round($::CORE_MARGIN * $dbu)}]
    $mux_inst swapMaster [[ord::get_db] findMaster $::CLOCK_MUX_MASTER]
    $mux_inst setLocation [expr {$pin_x - [[$mux_inst getMaster] getWidth] / 2}] $row_y
    set mux_um  [list [expr {$pin_x / double($dbu)}] [expr {$row_y / double($dbu) + 1.0}]]

    set leaf_pins {}
    set leaves    {}
    dict for {group registers} $groups {
        set pins [lmap register $registers { get_pins $register/$::CLOCK_PIN }]
        set leaf [insert_buffer -buffer_cell $::LANE_LEAF_BUFFER -load_pins $pins \
                      -location [inst_center_um $registers] \
                      -buffer_name ${side}_lane_${group}_clock -net_name ${side}_lane_${group}_clock]
        lappend leaves [get_full_name $leaf]
        lappend leaf_pins [get_pins [get_full_name $leaf]/$::LANE_LEAF_INPUT_PIN]
        puts "clock branch $side lane $group: [llength $pins] registers on [get_full_name $leaf]"
    }
    set root_pins [concat $leaf_pins [lmap pin $extra_loads { get_pins $pin }]]
    set lane_root [insert_buffer -buffer_cell $::LANE_ROOT_BUFFER -load_pins $root_pins -location $mux_um \
                       -buffer_name ${side}_lane_root_clock -net_name ${side}_lane_root_clock]

    set others {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst getName] ne [get_full_name $lane_root]} {
            lappend others [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set fifo_root [insert_buffer -buffer_cell $::CTS_ROOT_BUFFER -load_pins $others -location $mux_um \
                       -buffer_name ${side}_fifo_root_clock -net_name ${side}_fifo_clock]
    puts "clock branch $side fifo: [llength $others] loads on [get_full_name $fifo_root]"

    set kept [concat $mux [get_full_name $lane_root] $leaves]
    set_dont_touch [concat $kept [get_full_name $fifo_root]]
    foreach name $kept {
        set_dont_touch [[[$block findInst $name] findITerm $::CLOCK_OUTPUT_PIN] getNet]
    }
}

# ----------------------------------------------------------------------------
# Branches before the tree
# ----------------------------------------------------------------------------

proc build_clock_branches {} {
    set block [ord::get_db_block]

    # The clock ports drive only their muxes, and nothing may stand between
    foreach port {rx_clk tx_clk} {
        set_dont_touch [[[$block findBTerm $port] getNet] getName]
    }

    # RX capture flops straight from the mux, a leaf per lane group
    build_lane_branches rx rx_clk $::RX_CLOCK_MUX \
        [port_registers {rx_data[*] rx_valid rx_start} rx]

    # TX launch flops alike. The forwarded clock's inverter hangs on the lane
    # root too, so that it shares the launch flops' path up to their leaves.
    build_lane_branches tx tx_clk $::TX_CLOCK_MUX \
        [port_registers {tx_data[*] tx_valid tx_start} tx] \
        [list $::FORWARD_INVERTER/$::FORWARD_INVERTER_INPUT]

    detailed_placement
}

# ----------------------------------------------------------------------------
# Capture flops against the rest of the RX tree
# ----------------------------------------------------------------------------

# Mean clock arrival of all rx_clk registers and of the capture flops alone,
# midway between early and late, as the port budgets count them
proc capture_arrivals {} {
    set found   [::clock_arrival::sinks rx_clk]
    set times   [dict get $found [lindex [dict keys $found] 0]]
    set capture [concat {*}[dict values [port_registers {rx_data[*] rx_valid rx_start} rx]]]
    set picked  {}
    dict for {pin time} $times {
        if {[get_full_name [get_cells -of_objects $pin]] in $capture} {
            lappend picked $time
        }
    }
    list [::clock_arrival::mean $times] [expr {[tcl::mathop::+ {*}$picked] / [llength $picked]}]
}

# The capture flops are port registers, so they must sit near the mean
# arrival of the whole RX tree, which the FIFO's gated branches set. Delay
# buffers go in ahead of the lane root until the capture flops are within
# the offset of that mean. The insertion limit of the capture flops stays
# with the lane cells, and the link clock report shows it.
proc balance_capture_clock {} {
    set lane_root [get_full_name [lindex [get_cells rx_lane_root_clock*] 0]]
    set block     [ord::get_db_block]
    set root_inst [$block findInst $lane_root]
    set box       [$root_inst getBBox]
    set dbu       [$block getDbUnitsPerMicron]
    set location  [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

    lassign [capture_arrivals] mean capture
    puts [format "capture clock: tree mean %.1f ps, capture flops %.1f ps" $mean $capture]
    set stages 0
    while {$mean - $capture > $::RX_CAPTURE_OFFSET} {
        if {$stages == $::RX_CAPTURE_MAX_STAGES} {
            error "capture flops still [expr {$mean - $capture}] ps before the RX tree mean after $stages stages"
        }
        set feed [[$root_inst findITerm $::LANE_LEAF_INPUT_PIN] getNet]
        unset_dont_touch [list $lane_root [$feed getName]]
        set stage [insert_buffer -buffer_cell $::RX_CAPTURE_DELAY_BUFFER \
                       -load_pins [get_pins $lane_root/$::LANE_LEAF_INPUT_PIN] \
                       -location $location -buffer_name rx_capture_delay -net_name rx_capture_delay]
        set_dont_touch [list $lane_root [get_full_name $stage] [$feed getName]]
        incr stages
        estimate_parasitics -placement
        lassign [capture_arrivals] mean capture
        puts [format "capture clock: tree mean %.1f ps, capture flops %.1f ps after %d stages" $mean $capture $stages]
    }
    foreach net [get_nets rx_capture_delay*] {
        set_dont_touch [get_full_name $net]
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# Forwarded clock after the tree
# ----------------------------------------------------------------------------

# Scene option of the timing queries: all scenes unless one is named
proc scene_option {scene} {
    if {$scene eq ""} {
        return {}
    }
    list -scenes $scene
}

# Worst setup and hold slack of the forwarded-clock window checks
proc forward_window_slacks {{scene ""}} {
    set clock [get_clocks $::FORWARD_CLOCK]
    set setup [lindex [find_timing_paths {*}[scene_option $scene] -to $clock -path_delay max -sort_by_slack] 0]
    set hold  [lindex [find_timing_paths {*}[scene_option $scene] -to $clock -path_delay min -sort_by_slack] 0]
    list [get_property $setup slack] [get_property $hold slack]
}

# The forwarded clock leaves through one inverter, far sooner than data
# leaves its launch flops. Buffers go in ahead of the inverter, one at a
# time, until the window's setup and hold slacks are within one buffer's
# delay of each other, so that the data sit in the middle of the window.
proc balance_forwarded_clock {} {
    set block    [ord::get_db_block]
    set inverter [$block findInst $::FORWARD_INVERTER]
    set input    "$::FORWARD_INVERTER/$::FORWARD_INVERTER_INPUT"
    set box      [$inverter getBBox]
    set dbu      [$block getDbUnitsPerMicron]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

    lassign [forward_window_slacks] setup hold
    puts [format "forwarded clock: setup %.1f ps, hold %.1f ps before the delay line" $setup $hold]
    set stages 0
    while {$hold - $setup > $::FORWARD_BALANCE_TOLERANCE} {
        if {$stages == $::FORWARD_DELAY_MAX_STAGES} {
            error "forwarded clock still off balance after $stages delay stages"
        }
        set feed [[$inverter findITerm $::FORWARD_INVERTER_INPUT] getNet]
        unset_dont_touch [$feed getName]
        set stage [insert_buffer -buffer_cell $::FORWARD_DELAY_BUFFER -load_pins [get_pins $input] \
                       -location $location -buffer_name tx_forward_delay -net_name tx_forward_delay]
        set_dont_touch [list [get_full_name $stage] [$feed getName]]
        incr stages
        estimate_parasitics -placement
        lassign [forward_window_slacks] setup hold
        puts [format "forwarded clock: setup %.1f ps, hold %.1f ps after %d stages" $setup $hold $stages]
    }
    foreach net [get_nets tx_forward_delay*] {
        set_dont_touch [get_full_name $net]
    }
    detailed_placement

    # Later repairs would resize the launch paths for area and undo the
    # balance, so the cells from each launch flop to its pin are kept
    set kept {}
    foreach port [get_ports {tx_data[*] tx_valid tx_start}] {
        set path [lindex [find_timing_paths -to $port -path_delay max] 0]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            lappend kept [get_full_name [get_cells -of_objects $pin]]
        }
    }
    set kept [lsort -unique $kept]
    set_dont_touch $kept
    puts "forwarded clock: [llength $kept] launch path cells kept"
}

# ----------------------------------------------------------------------------
# Link clock report
# ----------------------------------------------------------------------------

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# RX: clock arrival at each capture flop from the rx_clk pin edge. TX: data
# arrival at each pin from the tx_clk pin edge, and the forwarded clock's.
proc report_link_clocks {file {scene ""}} {
    set where  [scene_option $scene]
    set report [open $file w]
    puts $report [format "%-4s %-8s %5s %9s %9s %9s" side group flops min_ps max_ps spread_ps]

    set all {}
    dict for {group registers} [port_registers {rx_data[*] rx_valid rx_start} rx] {
        set arrivals {}
        foreach register $registers {
            set path [lindex [find_timing_paths {*}$where -to [get_pins $register/D] -path_delay min] 0]
            lappend arrivals [expr {[$path target_clk_arrival] * 1e12}]
        }
        lappend all {*}$arrivals
        puts $report [format "%-4s %-8s %5d %9.1f %9.1f %9.1f" rx $group [llength $registers] \
                          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [spread $arrivals]]
    }
    puts $report [format "%-4s %-8s %5d %9.1f %9.1f %9.1f" rx port [llength $all] \
                      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [spread $all]]

    set all {}
    set groups {}
    foreach port [get_ports {tx_data[*] tx_valid tx_start}] {
        set path [lindex [find_timing_paths {*}$where -to $port -path_delay max] 0]
        dict lappend groups [lane_group [get_full_name $port]] [expr {[$path data_arrival_time] * 1e12}]
    }
    dict for {group arrivals} $groups {
        lappend all {*}$arrivals
        puts $report [format "%-4s %-8s %5d %9.1f %9.1f %9.1f" tx $group [llength $arrivals] \
                          [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [spread $arrivals]]
    }
    puts $report [format "%-4s %-8s %5d %9.1f %9.1f %9.1f" tx port [llength $all] \
                      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [spread $all]]

    set path [lindex [find_timing_paths {*}$where -to [get_ports {tx_data[0]}] -path_delay max] 0]
    set forward [expr {([$path target_clk_arrival] * 1e12) - 500.0}]
    lassign [forward_window_slacks $scene] setup hold
    puts $report [format "\nforwarded clock at its pin %.1f ps after the tx_clk fall; window slack setup %.1f ps, hold %.1f ps" \
                      $forward $setup $hold]
    close $report
}
