# ----------------------------------------------------------------------------
# eco_edit.tcl  Netlist edits, placement and scan of an ECO
# ----------------------------------------------------------------------------

set ::eco_new_registers {}
set ::eco_clock_of      {}
set ::eco_touched       {}
set ::eco_freed         {}
set ::eco_removed       {}
set ::eco_swept         {}
set ::eco_locked        {}
set ::eco_held          {}
set ::eco_held_nets     {}

# The database keeps the brackets of a flat name from the netlist escaped,
# as its reader does, so that the timer and extraction match new cells and
# nets to their pins
# A switch of the ECO's stages from the environment, with its default. The
# defaults give the kept ECO; the others repeat earlier attempts (run
# records 029 and 034).
proc eco_switch {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Nets named by the patch
# ----------------------------------------------------------------------------

proc eco_net {name} {
    set block [ord::get_db_block]
    set net   [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

proc eco_pin_net {inst_name pin} {
    set inst  [eco_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net "eco_${inst_name}_$pin"]
        $iterm connect $net
        eco_touch $net
    }
    return $net
}

# An input port's net, or the net behind its port buffer where it has one
proc eco_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set net   [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match $::PORT_BUFFER_CELL [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

# ----------------------------------------------------------------------------
# Edits named by the patch
# ----------------------------------------------------------------------------

proc eco_add_gate {name master pins} {
    set db        [ord::get_db]
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master [db_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
        eco_touch $net
    }
    return $inst
}

proc eco_add_register {name master output clock} {
    set name [db_name $name]
    set inst [eco_add_gate $name $master [list QN [eco_net $output]]]
    lappend ::eco_new_registers $name
    dict set ::eco_clock_of $name $clock
}

proc eco_connect_pin {inst_name pin net} {
    set iterm [[eco_find_inst $inst_name] findITerm $pin]
    set old   [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        eco_touch $old
        lappend ::eco_freed [$old getName]
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_connect_port {port net} {
    error "eco: the patch changes output port $port, which this stage does not rewire"
}

# A flop leaves its scan chain: the next hop takes its scan input's net
proc eco_remove_register {name} {
    set inst [eco_find_inst $name]
    set si   [[$inst findITerm $::SCAN_IN_PIN] getNet]
    set qn   [[$inst findITerm $::SCAN_OUT_PIN] getNet]
    if {$qn ne "NULL"} {
        foreach target [scan_hop_targets $qn] {
            move_scan_target $target $qn $si
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            eco_touch $net
            lappend ::eco_freed [$net getName]
        }
    }
    lappend ::eco_removed $name
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match $::SCAN_FLOP_PATTERN [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match HB* $master]}
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# What carries a flop's output to the next scan input: the next flop's scan
# input itself, a buffer that drives a scan output port, or the port
proc scan_hop_targets {net} {
    set targets {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend targets [list bterm $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq $::SCAN_IN_PIN} {
            lappend targets [list iterm $iterm]
        } elseif {[is_buffer $inst]} {
            set out [[output_iterm $inst] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set port 0
            foreach bterm [$out getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    set port 1
                }
            }
            if {$port} {
                lappend targets [list iterm $iterm]
            } else {
                lappend targets {*}[scan_hop_targets $out]
            }
        }
    }
    return $targets
}

proc move_scan_target {target from to} {
    lassign $target kind term
    if {$kind eq "bterm"} {
        $term disconnect
        $term connect $to
    } else {
        set old [$term getNet]
        $term disconnect
        $term connect $to
        eco_touch $old
        lappend ::eco_freed [$old getName]
    }
    eco_touch $from
    eco_touch $to
}

# ----------------------------------------------------------------------------
# Dead cells
# ----------------------------------------------------------------------------

proc net_is_read {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Cells whose outputs nothing reads, from the nets that lost a load on,
# back through their inputs. Registers and macros stay.
proc sweep_dead_cells {} {
    set work $::eco_freed
    set ::eco_freed {}
    set swept {}
    set block [ord::get_db_block]
    while {[llength $work] > 0} {
        set net  [$block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL" || [net_is_read $net]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                continue
            }
            set dead 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_is_read [$output getNet]]} {
                    set dead 0
                }
            }
            if {!$dead} {
                continue
            }
            set inputs {}
            set outputs {}
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {$pin_net eq "NULL" || [$pin isSpecial]} {
                    continue
                }
                if {[$pin isInputSignal]} {
                    lappend inputs $pin_net
                } elseif {[$pin isOutputSignal]} {
                    lappend outputs $pin_net
                }
            }
            lappend swept [$inst getName]
            odb::dbInst_destroy $inst
            foreach output $outputs {
                if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                    odb::dbNet_destroy $output
                }
            }
            foreach input $inputs {
                eco_touch $input
                lappend work [$input getName]
            }
            break
        }
    }
    lappend ::eco_swept {*}$swept
    return $swept
}

# ----------------------------------------------------------------------------
# Scan swap of the new registers, with the flow's plain-register guard
# ----------------------------------------------------------------------------

proc swap_new_registers {} {
    set db          [ord::get_db]
    set block       [ord::get_db_block]
    set scan_enable [[$block findBTerm $::SCAN_ENABLE_PORT] getNet]
    set swapped     0
    foreach name $::eco_new_registers {
        set inst        [eco_find_inst $name]
        set master_name [[$inst getMaster] getName]
        if {![regexp $::SCAN_SWAP_PATTERN $master_name -> drive flavor]} {
            continue
        }
        set scan_master [$db findMaster [format $::SCAN_SWAP_TARGET $drive $flavor]]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master_name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master [db_name $name]]
        dict for {pin net} $nets {
            [$scan_inst findITerm [dict get $::SCAN_PIN_MAP $pin]] connect $net
        }
        [$scan_inst findITerm $::SCAN_ENABLE_PIN] connect $scan_enable
        incr swapped
    }

    set plain 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match $::SCAN_FLOP_PATTERN [$master getName]]
            && ![string match $::CLOCK_GATE_PATTERN [$master getName]]} {
            puts "plain register left: [$inst getName] ([$master getName])"
            incr plain
        }
    }
    puts "eco scan swap: $swapped flops replaced, $plain plain registers left"
    if {$plain > 0} {
        error "registers without a scan twin remain"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc new_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::eco_start [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets wider than this are left out of the seeding, so that a shared enable
# or select does not pull every cell to its middle
set ::ECO_SEED_FANOUT 24

# A new register on a clock gate of few sinks starts among those sinks and
# stays there through the global placement, so that its clock wire stays
# as short as theirs
set ::ECO_GATE_SINKS 64
set ::eco_anchored {}

proc seed_new_cells {} {
    set cells  [new_cells]
    set placed {}
    foreach name $::eco_new_registers {
        lassign [dict get $::eco_clock_of $name] source pin
        set leaves [clock_leaves [eco_pin_net $source $pin]]
        if {[llength $leaves] == 0 || ![string match $::CLOCK_GATE_PATTERN [[[eco_find_inst $source] getMaster] getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach leaf $leaves {
            lassign $leaf net x y sinks
            incr sum_x [expr {$x * $sinks}]
            incr sum_y [expr {$y * $sinks}]
            incr count $sinks
        }
        if {$count > 0 && $count <= $::ECO_GATE_SINKS} {
            dict set placed $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            dict set ::eco_anchored $name 1
        }
    }
    puts "eco: [dict size $::eco_anchored] new registers start among their clock gate's sinks"
    for {set pass 0} {$pass < 8} {incr pass} {
        set next $placed
        foreach inst $cells {
            if {[dict exists $::eco_anchored [$inst getName]]} {
                continue
            }
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
                    continue
                }
                set others [$net getITerms]
                if {[llength $others] > $::ECO_SEED_FANOUT} {
                    continue
                }
                foreach other $others {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} {
                        continue
                    }
                    set name [$neighbour getName]
                    if {[dict exists $::eco_start $name]} {
                        lassign [inst_center $neighbour] x y
                    } elseif {[dict exists $placed $name]} {
                        lassign [dict get $placed $name] x y
                    } else {
                        continue
                    }
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
            if {$count > 0} {
                dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
        set placed $next
    }

    set core [[ord::get_db_block] getCoreArea]
    set mid  [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    set unseeded 0
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $placed $name]} {
            lassign [dict get $placed $name] x y
        } else {
            lassign $mid x y
            incr unseeded
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $cells] new cells seeded, $unseeded at the core's middle"
}

# Start cells are locked, so that the placers move only the new ones. With
# a spread, the global placer first takes the new cells out of the crowded
# middle of the slot table into free room around it.
proc legalize_new_cells {{spread 0}} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![dict exists $::eco_start [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
            error "eco: new cell [$inst getName] is not placed"
        }
    }
    if {$spread} {
        set anchored {}
        foreach name [dict keys $::eco_anchored] {
            set inst [eco_find_inst $name]
            $inst setPlacementStatus FIRM
            lappend anchored $inst
        }
        global_placement -incremental -skip_io -density $::ECO_PLACE_DENSITY
        foreach inst $anchored {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement $::ECO_MAX_DISPLACEMENT
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ----------------------------------------------------------------------------
# Clocks and scan of the new flops
# ----------------------------------------------------------------------------

# Leaf nets of the tree below a clock source, each with the mean place of
# its flops
proc clock_leaves {net} {
    set leaves {}
    set work [list $net]
    while {[llength $work] > 0} {
        set net  [lindex $work 0]
        set work [lrange $work 1 end]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential] && ![dict exists $::eco_clock_of [$inst getName]]} {
                lassign [inst_center $inst] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            } elseif {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
                set out [[output_iterm $inst] getNet]
                if {$out ne "NULL"} {
                    lappend work $out
                }
            }
        }
        if {$count > 0} {
            lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
        }
    }
    return $leaves
}

proc connect_new_clocks {} {
    set leaves_of {}
    foreach name $::eco_new_registers {
        lassign [dict get $::eco_clock_of $name] source pin
        if {![dict exists $leaves_of "$source $pin"]} {
            set root   [eco_pin_net $source $pin]
            set leaves [clock_leaves $root]
            if {[llength $leaves] == 0} {
                set leaves [list [list $root 0 0 0]]
            }
            dict set leaves_of "$source $pin" $leaves
        }
        set inst [eco_find_inst $name]
        lassign [inst_center $inst] x y
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves_of "$source $pin"] {
            lassign $leaf net leaf_x leaf_y sinks
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        [$inst findITerm CLK] connect $best
        eco_touch $best
    }
}

# The top's chains, each as its list of scan flops from its scan input
proc trace_chains {count} {
    set block  [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set net   [[$block findBTerm "scan_in\[$index\]"] getNet]
        set flops {}
        while {1} {
            set next ""
            foreach target [scan_hop_targets $net] {
                lassign $target kind term
                if {$kind eq "iterm" && [is_scan_flop [$term getInst]]
                    && [[$term getMTerm] getName] eq $::SCAN_IN_PIN} {
                    set next [$term getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend flops $next
            set net [[$next findITerm $::SCAN_OUT_PIN] getNet]
        }
        lappend chains $flops
    }
    return $chains
}

# Each new flop follows the nearest flop of a chain that has room, so the
# chains grow evenly and their hops stay short
proc stitch_new_flops {} {
    set count  [expr {[lindex $::SCAN_CHAINS 2] - [lindex $::SCAN_CHAINS 1] + 1}]
    set chains [trace_chains $count]
    set total  [llength $::eco_new_registers]
    set sizes  {}
    foreach chain $chains {
        incr total [llength $chain]
        lappend sizes [llength $chain]
    }
    set room [expr {($total + $count - 1) / $count}]
    puts "eco: chains of [join $sizes { }] flops, room for $room each"

    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [lmap flop [lindex $chains $index] { concat [inst_center $flop] [list $flop] }]
    }
    foreach name $::eco_new_registers {
        set inst [eco_find_inst $name]
        lassign [inst_center $inst] x y
        set best ""
        set best_chain -1
        set best_distance 0
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $sizes $index] >= $room} {
                continue
            }
            foreach place [lindex $places $index] {
                lassign $place flop_x flop_y flop
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_chain $index
                    set best_distance $distance
                }
            }
        }
        set from [[$best findITerm $::SCAN_OUT_PIN] getNet]
        set to   [[$inst findITerm $::SCAN_OUT_PIN] getNet]
        foreach target [scan_hop_targets $from] {
            move_scan_target $target $from $to
        }
        [$inst findITerm $::SCAN_IN_PIN] connect $from
        lset sizes $best_chain [expr {[lindex $sizes $best_chain] + 1}]
        lset places $best_chain end+1 [list $x $y $inst]
    }
    puts "eco: chains of [join $sizes { }] flops after the new flops"
    set swept [sweep_dead_cells]
    puts "eco: [llength $swept] scan hop cells swept"
}

# ----------------------------------------------------------------------------
# Record of changes
# ----------------------------------------------------------------------------

# The start's cells with their masters and places, for the repair session
# A net the patch named, or one on a new, moved or resized cell
proc net_touched_by_eco {net} {
    if {[dict exists $::eco_touched [$net getName]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {![dict exists $::eco_start $name]} {
            return 1
        }
        lassign [dict get $::eco_start $name] master location
        if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
            return 1
        }
    }
    return 0
}

# Start cells that share no signal net with a new cell are set dont_touch,
# and with paths given, also those on no path that misses its margin
proc hold_start_cells_outside_reach {{setup_margin ""} {hold_margin ""}} {
    set reach {}
    if {$setup_margin ne ""} {
        foreach {kind margin} [list max $setup_margin min $hold_margin] {
            set ends [find_timing_paths -path_delay $kind -slack_max $margin -group_path_count 20000 \
                          -endpoint_path_count 1]
            foreach end $ends {
                foreach pin [[$end path] pins] {
                    set inst [$pin instance]
                    if {$inst ne "NULL"} {
                        dict set reach [get_full_name $inst] 1
                    }
                }
            }
            puts "eco: [llength $ends] $kind paths under their margin"
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::eco_start [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                dict set reach [[$other getInst] getName] 1
            }
        }
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_start $name] && ![dict exists $reach $name] && ![[$inst getMaster] isBlock]} {
            lappend held $name
        }
    }
    set ::eco_held $held
    set_dont_touch [get_cells $held]
    set block [ord::get_db_block]
    foreach name $held {
        set inst [$block findInst $name]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
    return [llength $held]
}

# Nets that the ECO did not touch are set dont_touch, so that a repair
# buffers none of them
proc hold_untouched_nets {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [net_touched_by_eco $net]} {
            continue
        }
        lappend held [$net getName]
    }
    set ::eco_held_nets $held
    set_dont_touch [get_nets $held]
    return [llength $held]
}

# Start cells with a pin on a port's net, and their nets, are set
# dont_touch. The ECO changes no port path, and the start met its port
# budgets; the repair would otherwise chase the hold that a session with
# both corners loaded reads at the forwarded clock outputs, which mixes the
# corners' clock latencies.
proc hold_port_cells {} {
    set cells {}
    set nets  {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $::eco_start [$inst getName]] && ![[$inst getMaster] isBlock]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    set_dont_touch [get_cells [dict keys $cells]]
    set_dont_touch [get_nets [dict keys $nets]]
    lappend ::eco_held {*}[dict keys $cells]
    lappend ::eco_held_nets {*}[dict keys $nets]
    return [dict size $cells]
}

# Nets of start cells with a pin on a port's net, which no ECO change
# reaches
proc port_cell_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $::eco_start [$inst getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            foreach pin [$inst getITerms] {
                set other [$pin getNet]
                if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    dict set nets [$other getName] 1
                }
            }
        }
    }
    return $nets
}

proc release_held {} {
    if {[llength $::eco_held]} {
        unset_dont_touch [get_cells $::eco_held]
    }
    if {[llength $::eco_held_nets]} {
        unset_dont_touch [get_nets $::eco_held_nets]
    }
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set ::eco_held      {}
    set ::eco_held_nets {}
    set ::eco_locked    {}
}

proc write_eco_start {file} {
    set handle [open $file w]
    puts $handle [list set ::eco_start $::eco_start]
    close $handle
}

proc report_eco_changes {file} {
    set block   [ord::get_db_block]
    set present {}
    set added   {}
    set resized {}
    set moved   {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $::eco_start $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $::eco_start $name] master location
        if {$master ne [[$inst getMaster] getName]} {
            lappend resized $name
        } elseif {$location ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    set removed {}
    foreach name [dict keys $::eco_start] {
        if {![dict exists $present $name]} {
            lappend removed $name
        }
    }
    # Cell area of each kind of change, in um2
    set db   [ord::get_db]
    set dbu  [$block getDbUnitsPerMicron]
    set area [dict create copied 0.0 registers 0.0 repair 0.0 removed 0.0 resized 0.0]
    foreach name $added {
        set master [[$block findInst $name] getMaster]
        set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isSequential]} {
            dict set area registers [expr {[dict get $area registers] + $a}]
        } elseif {[string match eco__* $name]} {
            dict set area copied [expr {[dict get $area copied] + $a}]
        } else {
            dict set area repair [expr {[dict get $area repair] + $a}]
        }
    }
    foreach name $removed {
        set master [$db findMaster [lindex [dict get $::eco_start $name] 0]]
        set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict set area removed [expr {[dict get $area removed] - $a}]
    }
    foreach name $resized {
        set old [$db findMaster [lindex [dict get $::eco_start $name] 0]]
        set new [[$block findInst $name] getMaster]
        set a [expr {(double([$new getWidth]) * [$new getHeight] - double([$old getWidth]) * [$old getHeight]) \
                     / $dbu / $dbu}]
        dict set area resized [expr {[dict get $area resized] + $a}]
    }
    set report [open $file w]
    dict for {kind a} $area {
        puts $report [format "area_%-10s %10.2f" $kind $a]
    }
    puts $report [format "area_%-10s %10.2f" total [tcl::mathop::+ {*}[dict values $area]]]
    puts $report [format "%-10s %8d" cells_added [llength $added]]
    puts $report [format "%-10s %8d" cells_removed [llength $removed]]
    puts $report [format "%-10s %8d" cells_resized [llength $resized]]
    puts $report [format "%-10s %8d" cells_moved [llength $moved]]
    puts $report [format "%-10s %8d" nets_touched [dict size $::eco_touched]]
    foreach {kind names} [list removed $removed resized $resized moved $moved added $added] {
        foreach name [lsort $names] {
            puts $report "$kind $name"
        }
    }
    close $report
    puts "eco changes: [llength $added] added, [llength $removed] removed, [llength $resized] resized,\
          [llength $moved] moved"
}

# ----------------------------------------------------------------------------
# Rerouting around the detailed route's violations
# ----------------------------------------------------------------------------

# Boxes of a detailed route's violation report, each grown by reach um, in
# database units
proc drc_report_boxes {file reach} {
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set grow  [expr {round($reach * $dbu)}]
    set boxes {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [expr {round($x0 * $dbu) - $grow}] [expr {round($y0 * $dbu) - $grow}] \
                               [expr {round($x1 * $dbu) + $grow}] [expr {round($y1 * $dbu) + $grow}]]
        }
    }
    close $handle
    return $boxes
}

# Takes off the wires of every routed signal net, clock nets aside, whose
# wiring's bounding box meets one of the boxes
proc take_off_wires_near {boxes} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        set nx0 [$box xMin]
        set ny0 [$box yMin]
        set nx1 [$box xMax]
        set ny1 [$box yMax]
        foreach b $boxes {
            lassign $b x0 y0 x1 y1
            if {$nx0 <= $x1 && $nx1 >= $x0 && $ny0 <= $y1 && $ny1 >= $y0} {
                odb::dbWire_destroy $wire
                incr taken
                break
            }
        }
    }
    return $taken
}
