# ----------------------------------------------------------------------------
# clock_tree.tcl  Top level clk_core branches to the SRAMs
# ----------------------------------------------------------------------------

proc master_of {inst} {
    [$inst getMaster] getName
}

# Clock pins of every SRAM, as instance and pin name pairs
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $::SRAM_MASTERS [master_of $inst]] < 0} {
            continue
        }
        foreach name $::SRAM_CLOCK_PINS {
            if {[$inst findITerm $name] ne "NULL"} {
                lappend pins [list [$inst getName] $name]
            }
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Branches before the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the partitions' macro tree and
# clock them well ahead of the registers that they talk to. Their clock
# pins leave the net here and join the register tree once it is built.
proc build_clock_branches {} {
    set block [ord::get_db_block]

    # The link clocks run straight from their pins to the partitions, whose
    # own branches take the whole insertion limit. A buffer here could only
    # stand outside the partition row, far from both pins.
    foreach bterm [$block getBTerms] {
        foreach pattern $::LINK_CLOCK_PORTS {
            if {[string match $pattern [$bterm getName]]} {
                set_dont_touch [[$bterm getNet] getName]
            }
        }
    }

    set ::sram_clock_loads {}
    foreach pair [sram_clock_pins] {
        lassign $pair inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "SRAM clock pin $inst_name/$pin_name is not connected"
        }
        lappend ::sram_clock_loads [list $inst_name $pin_name [$net getName]]
        $iterm disconnect
    }
    puts "clock branch sram: [llength $::sram_clock_loads] clock pins off the tree"

    buffer_bare_inputs
    buffer_test_clock_feed
}

# ----------------------------------------------------------------------------
# Input ports
# ----------------------------------------------------------------------------

# Placement repair leaves some inputs straight on logic, and test_clk, held
# by case analysis in the flow's constraints, crosses the die unbuffered to
# the clock mux and the four partitions. Each such input gets its port
# buffer back, kept from later repairs, and the held nets are repaired too.
proc buffer_bare_inputs {} {
    set block [ord::get_db_block]
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name eq "clk_core"} {
            continue
        }
        set skip 0
        foreach pattern $::LINK_CLOCK_PORTS {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        set bare 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$master isBlock] && ![string match $::CLOCK_BUFFER_PATTERN [$master getName]]} {
                set bare 1
            }
        }
        if {$skip || !$bare} {
            continue
        }
        set box    [[lindex [$bterm getBPins] 0] getBBox]
        set dbu    [$block getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell $::PORT_BUFFER_CELL -net [get_nets [$net getName]] \
                        -buffer_name input_[incr count] -net_name input_[expr {$count}]]
        set_dont_touch [get_full_name $buffer]
        puts "input port $name: buffer [get_full_name $buffer]"
    }
    repair_design -case_ports
    detailed_placement
}

# ----------------------------------------------------------------------------
# Test clock feed
# ----------------------------------------------------------------------------

# test_clk runs from the west pin to the clock mux and to the four
# partitions, and placement repair buffers it only at times, as a data net.
# Left to one port buffer it reached the mux 350 ps late in one run, and
# every shift-mode path counts from it. Each of its loads gets a chain of
# buffers of its own along the straight line from the port buffer, one at
# least every TEST_CLOCK_FEED_STEP microns.
proc buffer_test_clock_feed {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set port  [$block findBTerm $::TEST_CLOCK_PORT]
    set net   [$port getNet]
    set root  "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq "NULL" || [llength [$net getITerms]] != 1} {
        error "test clock feed: $::TEST_CLOCK_PORT does not drive exactly its port buffer"
    }
    set feed [[$root findITerm $::CLOCK_OUTPUT_PIN] getNet]
    lassign [$root getLocation] root_x root_y

    # Buffers that repair put on the feed go first
    set repeaters {}
    set nets [list $feed]
    while {[llength $nets] > 0} {
        set next {}
        foreach tree_net $nets {
            foreach iterm [$tree_net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match $::CLOCK_BUFFER_PATTERN [master_of $inst]]} {
                    lappend repeaters [$inst getName]
                    lappend next [[$inst findITerm $::CLOCK_OUTPUT_PIN] getNet]
                }
            }
        }
        set nets $next
    }
    if {[llength $repeaters] > 0} {
        unset_dont_touch $repeaters
        remove_buffers {*}$repeaters
    }

    set count 0
    foreach iterm [$feed getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        set box  [$iterm getBBox]
        set x    [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y    [expr {[[$inst getMaster] isBlock] ? [$box yMax] + 2.0 * $dbu : ([$box yMin] + [$box yMax]) / 2.0}]
        set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
        set stages [expr {int(ceil($length / $::TEST_CLOCK_FEED_STEP))}]

        # From the load back to the port buffer, each buffer driving the last
        set load $pin
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage - 1) / $stages}]
            set location [list [expr {($x + ($root_x - $x) * $fraction) / $dbu}] \
                               [expr {($y + ($root_y - $y) * $fraction) / $dbu}]]
            set name   test_clock_feed_[incr count]
            set buffer [insert_buffer -buffer_cell $::TEST_CLOCK_FEED_BUFFER -load_pins [get_pins $load] \
                            -location $location -buffer_name $name -net_name $name]
            set load   [get_full_name $buffer]/$::CLOCK_BUFFER_INPUT_PIN
        }
        puts [format "test clock feed: %s, %.0f um, %d buffers" $pin $length $stages]
    }
    foreach inst [$block getInsts] {
        if {[string match test_clock_feed_* [$inst getName]]} {
            set_dont_touch [$inst getName]
        }
    }
    detailed_placement
}

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------

# Driver of a net, as an instance, or NULL for a port or an open net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A leaf is a tree buffer that drives the clock pins of scan flops. It is
# free of clock gates when only buffers stand between it and the clock mux.
proc ungated_leaves {} {
    set block [ord::get_db_block]
    set mux   [$block findInst $::CLOCK_MUX]
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match $::CLOCK_BUFFER_PATTERN [master_of $inst]]} {
            continue
        }
        set output [$inst findITerm $::CLOCK_OUTPUT_PIN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net  [$output getNet]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[string match $::SCAN_FLOP_PATTERN [master_of [$iterm getInst]]]
                && [[$iterm getMTerm] getName] eq $::CLOCK_PIN} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            continue
        }

        set driver $inst
        while {[string match $::CLOCK_BUFFER_PATTERN [master_of $driver]]} {
            set input [$driver findITerm $::CLOCK_BUFFER_INPUT_PIN]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [net_driver [$input getNet]]
            if {$driver eq "NULL"} {
                break
            }
        }
        if {$driver ne "NULL" && [$driver getName] eq [$mux getName]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

# Late arrivals at the scan flops' clock pins on the core clock, sorted
proc register_band {} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $::CORE_CLOCK] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match $::SCAN_FLOP_PATTERN [get_property [get_lib_cells -of_objects $cell] name]]} {
            lappend arrivals [late_arrival $pin]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no scan flop on $::CORE_CLOCK"
    }
    lsort -real $arrivals
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# Each SRAM clock pin gets a clock buffer of its own beside it, first fed
# from the net ahead of the nearest ungated leaf, one buffer from the same
# point as the registers around it. The pin's arrival is then measured
# against a window inside the flops' band. A pin that arrives late moves its
# feed one level up the tree, and one that arrives early takes a weaker
# buffer, until it lies inside or has no step left.
proc finish_clock_branches {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set leaves [ungated_leaves]
    if {[llength $leaves] == 0} {
        error "no ungated leaf of the clock tree found for the SRAMs"
    }
    set mux_net [[[$block findInst $::CLOCK_MUX] findITerm $::CLOCK_OUTPUT_PIN] getNet]

    set buffers {}
    foreach load $::sram_clock_loads {
        lassign $load inst_name pin_name
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set box   [$iterm getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2}]

        set best     ""
        set distance 0
        foreach leaf $leaves {
            lassign $leaf net leaf_x leaf_y
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $d < $distance} {
                set best     $net
                set distance $d
            }
        }
        set feed [[[net_driver $best] findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]

        # The buffer stands outside the halo, on the side of the macro's pins
        set macro_box [$inst getBBox]
        set step      [expr {$::MACRO_HALO + 1.0}]
        if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
            set step [expr {-$step}]
        }
        set location [list [expr {$x / double($dbu) + $step}] [expr {$y / double($dbu)}]]

        $iterm connect $feed
        set name   [string map {. _ [ _ ] _ \\ {}} $inst_name]_${pin_name}_clock
        set buffer [insert_buffer -buffer_cell [lindex $::SRAM_CLOCK_BUFFERS 0] \
                        -load_pins [get_pins $inst_name/$pin_name] -location $location \
                        -buffer_name $name -net_name $name]
        lappend buffers [list [get_full_name $buffer] $inst_name $pin_name]
    }
    detailed_placement

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set band [register_band]
    lassign $::SRAM_CLOCK_WINDOW low_fraction high_fraction
    set low  [percentile $band $low_fraction]
    set high [percentile $band $high_fraction]
    puts [format "clock branch sram: flops %.1f to %.1f ps, window %.1f to %.1f ps" \
              [lindex $band 0] [lindex $band end] $low $high]

    # Steps on measured arrivals
    for {set round 1} {$round <= $::SRAM_CLOCK_ROUNDS} {incr round} {
        set moved 0
        foreach entry $buffers {
            lassign $entry buffer_name inst_name pin_name
            set buffer  [$block findInst $buffer_name]
            set input   [$buffer findITerm $::CLOCK_BUFFER_INPUT_PIN]
            set feed    [$input getNet]
            set arrival [late_arrival [get_pins $inst_name/$pin_name]]
            set cell    [master_of $buffer]
            set weaker  [lindex $::SRAM_CLOCK_BUFFERS [expr {[lsearch -exact $::SRAM_CLOCK_BUFFERS $cell] + 1}]]
            if {$arrival > $high && $feed ne $mux_net} {
                set parent [[[net_driver $feed] findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet]
                $input disconnect
                $input connect $parent
                set change "feed [$feed getName] to [$parent getName]"
            } elseif {$arrival < $low && $weaker ne ""} {
                $buffer swapMaster [[ord::get_db] findMaster $weaker]
                set change "$cell to $weaker"
            } else {
                continue
            }
            puts [format "clock branch sram: round %d %s/%s at %.1f ps, %s" $round $inst_name $pin_name $arrival $change]
            incr moved
        }
        if {$moved == 0} {
            break
        }
        estimate_parasitics -placement
    }

    set band [register_band]
    set low  [percentile $band $low_fraction]
    set high [percentile $band $high_fraction]
    puts [format "clock branch sram: flops now %.1f to %.1f ps, window %.1f to %.1f ps" \
              [lindex $band 0] [lindex $band end] $low $high]
    foreach entry $buffers {
        lassign $entry buffer_name inst_name pin_name
        set buffer  [$block findInst $buffer_name]
        set arrival [late_arrival [get_pins $inst_name/$pin_name]]
        set place   [expr {$arrival < $low ? "early" : ($arrival > $high ? "late" : "inside")}]
        puts [format "clock branch sram: %s/%s at %.1f ps, %s the window, %s on %s" $inst_name $pin_name \
                  $arrival $place [master_of $buffer] \
                  [[[$buffer findITerm $::CLOCK_BUFFER_INPUT_PIN] getNet] getName]]
    }
    keep_link_outputs
}

# ----------------------------------------------------------------------------
# TX outputs
# ----------------------------------------------------------------------------

# The partitions centre their TX data on the forwarded clock. With both
# corners in one session the forwarded clock's latency mixes them, and
# hold repair pads single TX bits, which spreads the lane groups at the
# pins. The port buffer and both of its nets are kept for each TX output.
proc keep_link_outputs {} {
    set block [ord::get_db_block]
    set kept  0
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $::LINK_OUTPUT_PORTS {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        set net    [$bterm getNet]
        set driver [net_driver $net]
        set names  [list [$net getName]]
        if {$driver ne "NULL" && [[$driver getMaster] isBlock] == 0} {
            lappend names [$driver getName]
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                }
            }
        }
        set_dont_touch $names
        incr kept
    }
    puts "link outputs: $kept TX ports kept from repair"
}

# ----------------------------------------------------------------------------
# Scan clock at the partitions
# ----------------------------------------------------------------------------

# Worst hold slack in shift mode at one corner: of the paths that a
# partition's test_clk registers launch, and of those that they capture
proc test_clock_slacks {inst_name scene} {
    set out [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 1 \
                 -from [get_pins $inst_name/test_clk]]
    set fwd [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 1 \
                 -through [get_pins $inst_name/tx_fwd_clk]]
    set out_slack 1e9
    foreach path [concat $out $fwd] {
        set out_slack [expr {min($out_slack, [get_property $path slack])}]
    }

    set in_slack 1e9
    foreach path [find_timing_paths -scenes $scene -path_delay min -sort_by_slack -group_path_count 10000 \
                      -endpoint_path_count 1 -to [get_pins $inst_name/*]] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin ne "" && [get_full_name $clock_pin] eq "$inst_name/test_clk"} {
            set in_slack [expr {min($in_slack, [get_property $path slack])}]
        }
    }
    if {$out_slack == 1e9 || $in_slack == 1e9} {
        error "test clock balance: no shift-mode path found at $inst_name in $scene"
    }
    list $out_slack $in_slack
}

# Least launch slack over both corners, and the four slacks. Hold repair
# can pad the capture paths, the partition's inputs, but not the TX outputs
# among the launch paths.
proc test_clock_worst {inst_name} {
    set launch 1e9
    set slacks {}
    foreach scene {shift_slow shift_fast} {
        lassign [test_clock_slacks $inst_name $scene] launch_slack capture_slack
        set launch [expr {min($launch, $launch_slack)}]
        lappend slacks [format %.1f $launch_slack] [format %.1f $capture_slack]
    }
    list $launch $slacks
}

# Takes out a delay cell that made the balance worse, joining the pin to
# the cell's input net again
proc remove_test_clock_cell {inst_name cell} {
    set block      [ord::get_db_block]
    set input_net  [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    set pin        [[$block findInst $inst_name] findITerm test_clk]
    $pin disconnect
    odb::dbInst_destroy $cell
    $pin connect $input_net
    odb::dbNet_destroy $output_net
}

# In shift mode the top's registers take test_clk through the clock mux and
# the whole clk_core tree, while a partition's link-side registers take it
# from its test_clk pin through a short branch. Their TX and scan outputs
# then change long before the top's mean arrival, and the TX data paths may
# not be padded without spreading the lanes. Buffers at each partition's
# test_clk pin move that branch towards the top's tree until the launch
# paths meet their margin at both corners. Each buffer takes as much
# from the capture paths, the RX data and scan inputs, whose padding is
# least at the first count that meets the margin. The clock is held low in
# functional mode, so only shift sees the buffers.
proc balance_test_clock {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm test_clk] ne "NULL"} {
            lappend partitions [$inst getName]
        }
    }
    if {[llength $partitions] == 0} {
        error "test clock balance: no partition with a test_clk pin"
    }

    foreach name [lsort $partitions] {
        set box [[[$block findInst $name] findITerm test_clk] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y   [expr {[$box yMax] / double($dbu) + 2.0}]
        lassign [test_clock_worst $name] worst slacks
        set first $worst
        set cells 0
        puts "test clock $name: launch and capture hold slack at SS, FF: $slacks"

        while {$worst < $::TEST_CLOCK_LAUNCH_MARGIN && $cells < $::TEST_CLOCK_MAX_CELLS} {
            set cell_name test_clock_delay_${name}_[expr {$cells + 1}]
            set buffer [insert_buffer -buffer_cell $::TEST_CLOCK_DELAY_CELL -load_pins [get_pins $name/test_clk] \
                            -location [list $x $y] -buffer_name $cell_name -net_name $cell_name]
            set cell   [$block findInst [get_full_name $buffer]]
            if {$cell eq "NULL"} {
                error "test clock balance: inserted cell [get_full_name $buffer] not found"
            }
            estimate_parasitics -placement
            lassign [test_clock_worst $name] next slacks
            puts [format "test clock %s: buffer %d, least launch hold slack %.1f -> %.1f ps (%s)" \
                      $name [expr {$cells + 1}] $worst $next $slacks]
            if {$next <= $worst} {
                remove_test_clock_cell $name $cell
                estimate_parasitics -placement
                break
            }
            incr cells
            set worst $next
        }
        lassign [test_clock_worst $name] last slacks
        puts [format "test clock %s: %d buffers, least launch hold slack %.1f -> %.1f ps (%s)" \
                  $name $cells $first $last $slacks]
    }
    detailed_placement
}
