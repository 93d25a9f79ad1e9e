# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(CHECK_SETTINGS)

read_lef $::env(TECH_LEF)
proc setting {name default} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    return $default
}

foreach lef [concat $::env(SC_LEF) [setting MACRO_LEFS {}]] {
    read_lef $lef
}
suppress_message STA 1212
foreach lib [concat $::env(LIB_SLOW) [setting MACRO_LIBS_SLOW {}]] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set failed 0

proc verdict {name pass detail} {
    if {$pass} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr ::failed
    }
}

proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Each level by its own definition: the partition counts its placed cells
# and taps, the top its synthesized cells, and both count macros at their
# placed outline (doc/floorplan.rst, section 9)
set basis      [expr {[info exists ::env(CHECK_UTIL_BASIS)] ? $::env(CHECK_UTIL_BASIS) : "placed"}]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy]}]
set used       0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}

proc fail {message} {
    puts "FAIL  utilization: $message"
    puts "CHECK FLOORPLAN FAIL"
    exit 1
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight]}
}

switch $basis {
    placed {
        set tolerance 2
    }
    synthesized {
        set tolerance 1
        set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
        if {![file readable $netlist]} {
            fail "synthesized netlist '$netlist' is missing"
        }
        source [file join [file dirname [info script]] netlist_cells.tcl]
        set instances [read_netlist $netlist]
        if {![dict exists $instances [$block getName]]} {
            fail "$netlist has no module [$block getName]"
        }
        lassign [synthesized_cells $instances [$block getName]] synth_count synth_area
        set used [expr {$synth_area + $macro_area}]
    }
    default {
        fail "basis $basis is neither placed nor synthesized"
    }
}
set utilization [expr {100.0 * $used / $core_area}]
set points      [expr {$tolerance == 1 ? "point" : "points"}]
verdict utilization [expr {abs($utilization - $CORE_UTILIZATION) <= $tolerance}] \
    [format "%.1f%% of the core by %s cells, target %s%% within %s %s" $utilization $basis $CORE_UTILIZATION $tolerance $points]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# ----------------------------------------------------------------------------
# Keep-outs: placement blockages, macro halos and the settings' boxes
# ----------------------------------------------------------------------------

set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_outs [list "blockage" [$blockage getBBox]]
    }
}
foreach box [setting KEEP_OUTS {}] {
    lassign $box x0 y0 x1 y1
    set rect [odb::Rect]
    $rect init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    lappend keep_outs [list "keep-out $box" $rect]
}

foreach macro [$block getInsts] {
    set halo [$macro getHalo]
    if {![[$macro getMaster] isBlock] || $halo eq "NULL"} {
        continue
    }
    set inner [$macro getBBox]
    set outer [odb::Rect]
    $outer init [expr {[$inner xMin] - [$halo xMin]}] [expr {[$inner yMin] - [$halo yMin]}] \
                [expr {[$inner xMax] + [$halo xMax]}] [expr {[$inner yMax] + [$halo yMax]}]
    lappend keep_outs [list "halo of [$macro getName]" $outer]
}

set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[overlaps $box [lindex $keep_out 1]]} {
            lappend intruders "[$inst getName] in [lindex $keep_out 0]"
        }
    }
}
verdict keep_outs [expr {[llength $intruders] == 0}] \
    "[llength $keep_outs] keep-outs, [llength $intruders] cells inside [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Pins: every port on its edge and in its stretch of that edge
# ----------------------------------------------------------------------------

set die [$block getDieArea]

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}

proc pin_edge {box} {
    set die $::die
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

set misplaced {}
set unmatched {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [pin_box $bterm]
    if {$box eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    set edge  [pin_edge $box]
    set found 0
    foreach {side patterns} $PIN_SIDES {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
                if {$edge ne $side} {
                    lappend misplaced "$name on $edge, not $side"
                }
            }
        }
    }
    if {!$found} {
        lappend unmatched $name
    }
    foreach {pattern side from to} [setting PIN_SPANS {}] {
        if {![string match $pattern $name]} {
            continue
        }
        if {$side in {top bottom}} {
            set low  [expr {[$die xMin] + $from * [$die dx]}]
            set high [expr {[$die xMin] + $to * [$die dx]}]
            set at   [expr {([$box xMin] + [$box xMax]) / 2.0}]
        } else {
            set low  [expr {[$die yMin] + $from * [$die dy]}]
            set high [expr {[$die yMin] + $to * [$die dy]}]
            set at   [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        if {$at < $low || $at > $high} {
            lappend misplaced "$name at [microns $at], outside [microns $low] to [microns $high]"
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 4], [llength $unmatched] without a side [lrange $unmatched 0 4]"

# ----------------------------------------------------------------------------
# Macros: orientation
# ----------------------------------------------------------------------------

set macros 0
set turned {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set allowed {}
    foreach {pattern orientations} [setting MACRO_ORIENTATIONS {}] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set allowed $orientations
        }
    }
    if {[$inst getOrient] ni $allowed} {
        lappend turned "[$inst getName] [$inst getOrient], allowed [list $allowed]"
    }
}
verdict macro_orientation [expr {[llength $turned] == 0}] "$macros macros, [llength $turned] turned [lrange $turned 0 4]"

# ----------------------------------------------------------------------------
# Scan chains: traced from each scan input through flops and buffers
# ----------------------------------------------------------------------------

set domain_of {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict lappend domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
}

proc chain_clocks {} {
    set chains {}
    foreach {clock low high} $::SCAN_CHAINS {
        for {set chain $low} {$chain <= $high} {incr chain} {
            dict set chains $chain $clock
        }
    }
    return $chains
}

# Loads of a net, looking through buffers and inverters
proc net_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$master getName]
        if {[regexp {^(BUF|INV|HB)} $name]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set loads [concat $loads [net_loads [$out getNet]]]
                }
            }
        } else {
            lappend loads [list [[$iterm getMTerm] getName] $inst]
        }
    }
    return $loads
}

set chain_clock [chain_clocks]
set in_chain    {}
set problems    {}
set lengths     {}
dict for {chain clock} $chain_clock {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$chain\] missing"
        continue
    }
    set net     [$bterm getNet]
    set length  0
    set domains {}
    set ended   ""
    while {1} {
        set next  ""
        set ended ""
        foreach load [net_loads $net] {
            lassign $load pin object
            if {$pin eq "port" && [string match "scan_out*" $object]} {
                set ended $object
            } elseif {$pin eq $SCAN_IN_PIN} {
                set next $object
            }
        }
        if {$next eq ""} {
            break
        }
        set name [$next getName]
        if {[dict exists $in_chain $name]} {
            lappend problems "$name in chains [dict get $in_chain $name] and $chain"
            break
        }
        dict set in_chain $name $chain
        incr length
        if {[dict exists $domain_of $name]} {
            foreach domain [dict get $domain_of $name] {
                dict set domains $domain 1
            }
        } else {
            dict set domains none 1
        }
        set net [[$next findITerm $SCAN_OUT_PIN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    dict set lengths $chain $length
    if {$ended ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at '$ended', not scan_out\[$chain\]"
    }
    if {$length > $SCAN_MAX_LENGTH} {
        lappend problems "chain $chain holds $length flops, over $SCAN_MAX_LENGTH"
    }
    if {[dict keys $domains] ne [list $clock]} {
        lappend problems "chain $chain is clocked by [dict keys $domains], not $clock alone"
    }
}

set left_out 0
foreach inst [$block getInsts] {
    if {[string match $SCAN_FLOP_PATTERN [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
        incr left_out
    }
}
if {$left_out > 0} {
    lappend problems "$left_out scan flops in no chain"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
    "[dict size $lengths] chains of [join [dict values $lengths] {, }] flops; [llength $problems] problems [lrange $problems 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech      [ord::get_db_tech]
set top_level [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
set limits    [open $::env(CHECK_LIMITS)]
set text      [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> supply_layer

set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $limit_layer}]
            if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
                lappend high "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set def     [open $::env(CHECK_DEF)]
set in_nets 0
foreach line [split [read $def] \n] {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line -> layer_name]} {
        set layer [$tech findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high "wire on $layer_name"
        }
    }
}
close $def
verdict routing_layers [expr {$MAX_ROUTING_LAYER eq $limit_layer && [llength $high] == 0}] \
    "flow top layer $MAX_ROUTING_LAYER, limit $limit_layer, supply $supply_layer; [llength $high] above [lrange $high 0 4]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed > 0} {
    puts "CHECK FLOORPLAN FAIL: $failed checks failed"
    exit 1
}
puts "CHECK FLOORPLAN PASS"
