# ----------------------------------------------------------------------------
# common.tcl  Libraries, settings and checkpoints shared by the stages
# ----------------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set flow_dir  [file normalize [file join [file dirname [info script]] ..]]

set_thread_count 4
source [file join $flow_dir $design settings.tcl]

# Hold repair commands of the router in use
source $::env(PNR_HOOKS)

proc setting {name {default ""}} {
    if {[info exists ::$name]} {
        return [set ::$name]
    }
    return $default
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) [setting MACRO_LEFS]] {
        read_lef $lef
    }
}

# Cell libraries, then the macros' views of the same corner
proc read_libraries {{corner slow}} {
    switch $corner {
        fast    { set libs [concat $::env(LIB_FAST) [setting MACRO_LIBS_FAST]] }
        typical { set libs [concat $::env(LIB_TYPICAL) [setting MACRO_LIBS_TYPICAL]] }
        default { set libs [concat $::env(LIB_SLOW) [setting MACRO_LIBS_SLOW]] }
    }
    foreach lib $libs {
        read_liberty $lib
    }
}

proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FUNC)
    }
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::DONT_USE_CELLS
}

proc load_checkpoint {name {corner slow} {sdc ""}} {
    read_db [file join $::build_dir $name.odb]
    read_libraries $corner
    read_constraints $sdc
}

proc save_checkpoint {name} {
    write_db      [file join $::build_dir $name.odb]
    write_def     [file join $::build_dir $name.def]
    write_verilog [file join $::build_dir $name.v]
}

proc report_file {name} {
    file join $::build_dir reports $name
}

# Worst and total negative setup slack for each capturing clock, and the
# worst paths with their ends, for the stage's timing report
proc report_clock_slack {stage {path_count 10}} {
    set report [open [report_file ${stage}_slack.rpt] w]
    puts $report [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
                      -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            continue
        }
        set worst   [get_property [lindex $ends 0] slack]
        set total   0.0
        set failing 0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set line [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
        puts "$stage slack $line"
        puts $report $line
    }

    puts $report "\nWorst paths by capturing clock"
    puts $report [format "%-12s %9s  %-60s %s" clock slack_ps startpoint endpoint]
    foreach clock [all_clocks] {
        foreach end [find_timing_paths -path_delay max -to $clock -group_path_count $path_count \
                         -endpoint_path_count 1 -sort_by_slack] {
            puts $report [format "%-12s %9.1f  %-60s %s" [get_name $clock] [get_property $end slack] \
                              [get_full_name [get_property $end startpoint]] \
                              [get_full_name [get_property $end endpoint]]]
        }
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
        > [report_file ${stage}_paths.rpt]
    report_checks -path_delay min -group_path_count 5 >> [report_file ${stage}_paths.rpt]
}
