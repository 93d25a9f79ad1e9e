# ----------------------------------------------------------------------------
# hold_estimate.tcl  Hold estimates of each stage against routed slack
# ----------------------------------------------------------------------------

# The tree's netlist is repaired for hold at HOLD_ESTIMATE_MARGIN and then
# routed with no further repair, so that the placement estimate, the global
# route estimate and the extracted slack all belong to one netlist. The
# routed design is timed at the fast corner in both modes, one scene at a
# time, as the sign-off times it.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set margin      [expr {[info exists ::env(HOLD_ESTIMATE_MARGIN)] ? $::env(HOLD_ESTIMATE_MARGIN) : 0}]
set slack_limit 60.0
set setup_limit 150.0
set out_dir     [file join $build_dir hold_estimate]
file mkdir $out_dir

# Hold slack of every endpoint under the limit, for each fast scene, and
# setup slack of the functional mode at the slow corner
proc dump_hold {stage} {
    foreach {mode sdc} $::modes {
        set scene ${mode}_fast
        set file  [open [file join $::out_dir ${stage}_$scene.tsv] w]
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max $::slack_limit -sort_by_slack] {
            set start [get_property $path startpoint]
            set end   [get_property $path endpoint]
            puts $file [join [list [get_full_name $end] [get_full_name $start] \
                                  [format %.2f [get_property $path slack]]] \t]
        }
        close $file
    }
    set file [open [file join $::out_dir ${stage}_func_slow_setup.tsv] w]
    foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $::setup_limit -sort_by_slack] {
        puts $file [join [list [get_full_name [get_property $path endpoint]] \
                              [get_full_name [get_property $path startpoint]] \
                              [format %.2f [get_property $path slack]]] \t]
    }
    close $file
}

load_scenes 5_1_tree
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# Hold repair as the flow's hold stage makes it, at the trial margin
set branches [file join $flow_dir $design clock_tree.tcl]
if {[file exists $branches]} {
    source $branches
}
if {[info procs balance_test_clock] ne ""} {
    balance_test_clock
    estimate_parasitics -placement
}
repair_hold_with_delay_cells $margin
detailed_placement
if {[info procs balance_forwarded_clock] ne ""} {
    estimate_parasitics -placement
    balance_forwarded_clock
}
estimate_parasitics -placement
dump_hold place

# Global route estimate of the same netlist
global_route -congestion_report_file [file join $out_dir congestion.rpt]
estimate_parasitics -global_routing
dump_hold groute

# Routed and extracted, with no repair
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [file join $out_dir route_drc.rpt]
write_db [file join $out_dir routed.odb]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $out_dir routed.spef]
read_spef [file join $out_dir routed.spef]
dump_hold routed
report_scene_slack hold_estimate_routed
