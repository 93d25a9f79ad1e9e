# ----------------------------------------------------------------------------
# flat_timing.tcl  Setup and hold across the hierarchy, read flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_load.tcl]

if {$timing_netlist eq "" || [timing_env TIMING_BLOCK_INSTANCES] eq ""} {
    timing_fail "flat timing needs TIMING_NETLIST and TIMING_BLOCK_INSTANCES"
}

# Every partition instance must be read as cells, not as a macro
set block [ord::get_db_block]
foreach instance [timing_env TIMING_BLOCK_INSTANCES] {
    set cells [get_cells -quiet "$instance/*"]
    if {[llength $cells] == 0} {
        timing_fail "$instance holds no cells; its netlist was not linked"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master} {
        timing_fail "[$inst getName] is still a $block_master macro"
    }
}

# ----------------------------------------------------------------------------
# Slack by capturing clock
# ----------------------------------------------------------------------------

set failed 0
puts ""
puts [format "%-12s %-6s %10s %12s %9s  %s" clock check worst_ps total_ps failing "worst endpoint"]
foreach clock [all_clocks] {
    foreach check {max min} label {setup hold} {
        set ends [find_timing_paths -path_delay $check -to $clock -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            continue
        }
        set worst    [get_property [lindex $ends 0] slack]
        set endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]
        set total    0.0
        set failing  0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        puts [format "%-12s %-6s %10.1f %12.1f %9d  %s" [get_name $clock] $label $worst $total $failing $endpoint]
        if {$failing > 0} {
            incr failed
        }
    }
}
puts ""

# Worst paths of each group
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

if {$failed > 0} {
    puts "FLAT TIMING FAIL: $failed clock checks with negative slack at the $timing_corner corner"
    exit 1
}
puts "FLAT TIMING PASS at the $timing_corner corner"
