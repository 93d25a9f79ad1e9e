# ----------------------------------------------------------------------------
# scenes.tcl  Checkpoint timed in every mode at both corners
# ----------------------------------------------------------------------------

set modes   [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
set corners {slow fast}

proc corner_libraries {corner} {
    if {$corner eq "fast"} {
        return [concat $::env(LIB_FAST) [setting MACRO_LIBS_FAST]]
    }
    concat $::env(LIB_SLOW) [setting MACRO_LIBS_SLOW]
}

# Clocks are propagated from the tree on, and the constraints are read on
# the built tree so that port budgets follow it
proc load_scenes {name} {
    read_db [file join $::build_dir $name.odb]
    foreach corner $::corners {
        foreach lib [corner_libraries $corner] {
            read_liberty $lib
        }
    }

    set ::clock_tree_built 1
    foreach {mode sdc} $::modes {
        read_sdc -mode $mode $sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach {mode sdc} $::modes {
        foreach corner $::corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_mode [lindex $::modes 0]

    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
    set_dont_use $::DONT_USE_CELLS
}

# Port delays count from the register nearest the mean clock arrival,
# which load_scenes picks on a checkpoint without wires. On extracted wires
# that register can lie a few ps off the mean, so a level may read its
# constraints again once the wires are extracted.
proc reread_scene_constraints {} {
    foreach {mode sdc} $::modes {
        set_mode $mode
        read_sdc -mode $mode $sdc
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $::modes 0]
}

# Input budgets of the blocks below, which the level holds on its side
proc hold_block_budgets {} {
    set budgets [file join $::flow_dir $::design budgets.tcl]
    if {[file exists $budgets]} {
        source $budgets
        hold_partition_budgets
    }
}

# Worst setup and hold slack of each scene
proc report_scene_slack {stage} {
    set report [open [report_file ${stage}_scenes.rpt] w]
    puts $report [format "%-12s %12s %12s" scene setup_ps hold_ps]
    foreach {mode sdc} $::modes {
        foreach corner $::corners {
            set scene ${mode}_$corner
            set setup [lindex [find_timing_paths -scenes $scene -path_delay max -sort_by_slack] 0]
            set hold  [lindex [find_timing_paths -scenes $scene -path_delay min -sort_by_slack] 0]
            set line  [format "%-12s %12.1f %12.1f" $scene [get_property $setup slack] [get_property $hold slack]]
            puts "$stage slack $line"
            puts $report $line
        }
    }
    close $report
}

# Setup repair only where a scene misses the margin: a repair of a design
# that meets it resizes cells for area, and moves paths that were balanced
proc repair_setup_misses {{margin ""}} {
    if {$margin eq ""} {
        set margin $::SETUP_MARGIN
    }
    set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    if {$worst < $margin} {
        repair_timing -setup -setup_margin $margin
    } else {
        puts [format "setup repair skipped: worst slack %.1f ps" $worst]
    }
}

# Hold ends that a stage leaves to a later repair. With "scan", every end
# under the hold margin other than a flop's scan input gets a false path
# for the repair alone, since the stage's margin was derived for scan hops.
# With "none", every end under the margin is set aside, and with "except",
# every end under the given margin but the pins listed.
proc set_aside_hold_ends {kind {margin ""} {kept {}}} {
    set ::set_aside {}
    if {$kind eq "all"} {
        return
    }
    if {$kind ni {scan none except}} {
        error "set_aside_hold_ends: unknown kind $kind"
    }
    if {$margin eq ""} {
        set margin $::HOLD_MARGIN
    }
    set names [lmap pin $kept { get_full_name $pin }]
    foreach {mode sdc} $::modes {
        set_mode $mode
        set scenes [lmap corner $::corners { string cat ${mode}_ $corner }]
        set ends {}
        foreach path [find_timing_paths -scenes $scenes -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {$kind eq "scan" && ![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} {
                continue
            }
            if {$kind eq "except" && [get_full_name $pin] in $names} {
                continue
            }
            lappend ends $pin
        }
        set ends [lsort -unique $ends]
        puts "hold ends set aside in $mode: [llength $ends]"
        if {[llength $ends]} {
            set_false_path -hold -to $ends
            dict set ::set_aside $mode $ends
        }
    }
    set_mode [lindex $::modes 0]
}

proc restore_hold_ends {} {
    dict for {mode ends} $::set_aside {
        set_mode $mode
        unset_path_exceptions -hold -to $ends
    }
    set_mode [lindex $::modes 0]
}

# Hold repair, with the level's delay cells freed for it alone
proc repair_hold_with_delay_cells {margin} {
    set cells [setting HOLD_DELAY_CELLS]
    if {$cells ne ""} {
        unset_dont_use $cells
    }
    repair_hold $margin
    if {$cells ne ""} {
        set_dont_use $cells
    }
}
