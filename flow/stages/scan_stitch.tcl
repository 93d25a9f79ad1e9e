# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops of one clock domain, by the clock that reaches their clock pin
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match $::SCAN_FLOP_PATTERN [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Chain order inside a stripe: rows of flops two microns high, walked in
# alternate directions
proc snake_order {flops} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set rows {}
    foreach inst $flops {
        lassign [inst_center $inst] x y
        dict lappend rows [expr {$y / (2 * $dbu)}] [list $x $inst]
    }
    set order {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 1]
        }
        set forward [expr {!$forward}]
    }
    return $order
}

# A synchronizer's first stage takes its data from another clock domain or
# from an asynchronous input, here through at most a few gates. No chain may
# end on one.
proc crossing_input {inst domain_of} {
    set domain [dict get $domain_of [$inst getName]]
    set nets   [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 6 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in [setting ASYNC_INPUTS]} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set name   [$driver getName]
                if {[dict exists $domain_of $name]} {
                    if {[dict get $domain_of $name] ne $domain} {
                        return 1
                    }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The flop that drives a pin through buffers and inverters alone, or NULL
proc driving_flop {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[string match $::SCAN_FLOP_PATTERN [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![chain_wire_cell $driver]} {
            return NULL
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

# Whether a flop's output reaches one flop's data pin through buffers and
# inverters, and nothing else
proc single_flop_load {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set flops 0
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {[llength [$net getBTerms]] > 0} {
                return 0
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {[string match $::SCAN_FLOP_PATTERN [[$load getMaster] getName]]} {
                    if {$pin eq "D"} {
                        incr flops
                    } elseif {$pin ni {SI SE}} {
                        return 0
                    }
                } elseif {[chain_wire_cell $load]} {
                    lappend next [[$load findITerm Y] getNet]
                } else {
                    return 0
                }
            }
        }
        set nets $next
    }
    expr {$flops == 1 && [llength $nets] == 0}
}

# A flop behind a synchronizer's first stage, through flops alone
proc synchronizer_stage {inst domain_of depth} {
    if {[crossing_input $inst $domain_of]} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    set driver [driving_flop [$inst findITerm D]]
    if {$driver eq "NULL"} {
        return 0
    }
    synchronizer_stage $driver $domain_of [expr {$depth - 1}]
}

# No chain may end on a synchronizer's first stage, nor on a later stage that
# feeds only the next, since the sign-off then reads the chain's output as a
# second load of that stage
proc chain_end_refused {inst domain_of} {
    if {[crossing_input $inst $domain_of]} {
        return 1
    }
    expr {[synchronizer_stage $inst $domain_of 3] && [single_flop_load $inst]}
}

# Remove a net that nothing reads any more, with the cells that only drove it
proc release_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set inputs {}
                break
            }
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            release_net $input
        }
    }
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc stitch_chain {index flops} {
    set block   [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $flops {
        [$inst findITerm $::SCAN_IN_PIN] connect $net
        set net [output_net $inst $::SCAN_OUT_PIN "scan_chain_${index}_$position"]
        incr position
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied     [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        release_net $tied
    }
    $scan_out connect $net
}

proc stitch_scan_chains {} {
    set block [ord::get_db_block]

    set domain_of {}
    set flops_of  {}
    foreach {clock first last} $::SCAN_CHAINS {
        set flops [domain_flops $clock]
        foreach inst $flops {
            set name [$inst getName]
            if {[dict exists $domain_of $name]} {
                error "scan flop $name is clocked by both [dict get $domain_of $name] and $clock"
            }
            dict set domain_of $name $clock
        }
        dict set flops_of $clock $flops
    }
    foreach inst [$block getInsts] {
        if {[string match $::SCAN_FLOP_PATTERN [[$inst getMaster] getName]]
            && ![dict exists $domain_of [$inst getName]]} {
            error "scan flop [$inst getName] belongs to no chain's clock domain"
        }
    }

    foreach {clock first last} $::SCAN_CHAINS {
        set flops  [dict get $flops_of $clock]
        set count  [expr {$last - $first + 1}]
        set total  [llength $flops]
        set length [expr {($total + $count - 1) / $count}]
        if {$length > $::SCAN_MAX_LENGTH} {
            error "$clock has $total scan flops, over $count chains of $::SCAN_MAX_LENGTH"
        }

        # Stripes of equal count from west to east, one chain each
        set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_center $inst] 0] $inst }]]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set end    [expr {($total * ($chain + 1)) / $count}]
            set stripe [lmap entry [lrange $by_x $start $end-1] { lindex $entry 1 }]
            set order  [snake_order $stripe]
            set start  $end

            set tail [llength $order]
            while {$tail > 0 && [chain_end_refused [lindex $order $tail-1] $domain_of]} {
                incr tail -1
            }
            if {$tail == 0} {
                error "chain [expr {$first + $chain}] holds only synchronizer stages"
            }
            set order [concat [lreplace $order $tail-1 $tail-1] [list [lindex $order $tail-1]]]

            stitch_chain [expr {$first + $chain}] $order
            puts "scan chain [expr {$first + $chain}]: $clock, [llength $order] flops"
        }
    }
}

# ----------------------------------------------------------------------------
# Chains again by clock leaf, on the built tree
# ----------------------------------------------------------------------------

proc chain_wire_cell {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master]}
}

# The scan flop whose scan input a net reaches through buffers and
# inverters alone, searched level by level, as repair may have put the
# chain's wire behind a gate's inverter that also drives other loads
proc next_chain_flop {net} {
    set nets [list $net]
    for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match $::SCAN_FLOP_PATTERN [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq $::SCAN_IN_PIN} {
                    return $inst
                }
                if {[chain_wire_cell $inst]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return "NULL"
}

# The flops of one chain in order, from its scan_in port
proc chain_flops {index} {
    set block [ord::get_db_block]
    set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set inst [next_chain_flop $net]
        if {$inst eq "NULL"} {
            break
        }
        lappend flops $inst
        set net [[$inst findITerm $::SCAN_OUT_PIN] getNet]
    }
    return $flops
}

# A hop between two flops of one clock leaf keeps the common path of the
# tree up to the leaf, and met hold on its own wire in every run, while a hop
# between two leaves takes their skew. Each chain keeps its flops and its
# ends, and is walked leaf by leaf, the leaves in the order in which the
# chain first reaches them, and each leaf's flops in their order on the
# chain.
proc restitch_by_leaf {} {
    set block [ord::get_db_block]

    foreach {clock first last} $::SCAN_CHAINS {
        for {set index $first} {$index <= $last} {incr index} {
            set flops [chain_flops $index]
            if {[llength $flops] == 0} {
                error "scan chain $index has no flops to stitch again"
            }
            set before 0
            set leaves {}
            set previous ""
            foreach inst $flops {
                set leaf [[[$inst findITerm $::CLOCK_PIN] getNet] getName]
                if {$previous ne "" && $leaf ne $previous} {
                    incr before
                }
                set previous $leaf
                dict lappend leaves $leaf $inst
            }
            # The last flop stays last, on the wire to scan_out, which may be
            # shared with its functional loads
            set final_flop [lindex $flops end]
            set final_leaf [[[$final_flop findITerm $::CLOCK_PIN] getNet] getName]
            set order {}
            dict for {leaf members} $leaves {
                if {$leaf ne $final_leaf} {
                    lappend order {*}$members
                }
            }
            foreach inst [dict get $leaves $final_leaf] {
                if {$inst ne $final_flop} {
                    lappend order $inst
                }
            }
            lappend order $final_flop
            set first_net [[[lindex $flops 0] findITerm $::SCAN_IN_PIN] getNet]

            # Scan inputs joined again in the new order
            set net $first_net
            set after 0
            set previous ""
            set position 0
            foreach inst $order {
                set si [$inst findITerm $::SCAN_IN_PIN]
                set old [$si getNet]
                $si disconnect
                $si connect $net
                if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
                    release_net $old
                }
                set net [output_net $inst $::SCAN_OUT_PIN "scan_chain_${index}_leaf_$position"]
                incr position
                set leaf [[[$inst findITerm $::CLOCK_PIN] getNet] getName]
                if {$previous ne "" && $leaf ne $previous} {
                    incr after
                }
                set previous $leaf
            }
            puts "scan chain $index: $clock, [llength $order] flops, leaf changes $before before, $after after"
        }
    }
}
