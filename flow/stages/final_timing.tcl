# ----------------------------------------------------------------------------
# final_timing.tcl  Final slack of one mode at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# One mode and one corner in each session, with the written parasitics: a
# session that holds both corners mixes their latencies on the forwarded
# clocks and reads the parasitics once for both
lassign [split $::env(TIMING_SCENE) _] mode corner
set sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]

read_db [file join $build_dir final.odb]
read_libraries $corner
read_spef [file join $build_dir final.spef]

# The port offsets are taken from the tree as timed on these parasitics
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

set setup [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
set hold  [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
set line  [format "%-12s %12.2f %12.2f" $::env(TIMING_SCENE) [get_property $setup slack] [get_property $hold slack]]
puts "final slack $line"

set report [open [report_file 7_final_timing_$::env(TIMING_SCENE).rpt] w]
puts $report $line
close $report

report_checks -path_delay max -format full_clock_expanded > [report_file 7_final_timing_$::env(TIMING_SCENE)_paths.rpt]
report_checks -path_delay min -format full_clock_expanded >> [report_file 7_final_timing_$::env(TIMING_SCENE)_paths.rpt]
