# ----------------------------------------------------------------------------
# route.tcl  Global route, repair on routes, antennas, detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes 5_cts
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global route
global_route -verbose -congestion_report_file [report_file 6_1_congestion.rpt]
estimate_parasitics -global_routing
report_scene_slack 6_1_groute_before

# Repair on the global routes
repair_setup_misses [setting GROUTE_SETUP_MARGIN $SETUP_MARGIN]
set_aside_hold_ends [setting GROUTE_HOLD_ENDS all]
repair_hold_with_delay_cells $HOLD_MARGIN
restore_hold_ends
hold_block_budgets
detailed_placement

# Forwarded clocks balanced again on the repaired launch paths
set branches [file join $flow_dir $design clock_tree.tcl]
if {[file exists $branches]} {
    source $branches
}
if {[info procs balance_forwarded_clock] ne ""} {
    balance_forwarded_clock
}
check_placement -verbose
global_route -congestion_report_file [report_file 6_1_congestion.rpt]
estimate_parasitics -global_routing
report_design_area
report_scene_slack 6_1_groute

# Antennas on the global routes
set antennas [check_antennas]
puts "antenna violations after global route: $antennas"
if {$antennas > 0} {
    repair_antennas $ANTENNA_DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
}

# Detailed route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [report_file 6_2_route_drc.rpt]
puts "antenna violations after detailed route: [check_antennas]"

# Extraction drops the router's patches, so the routed design is saved first
save_checkpoint 6_route
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
if {[setting REREAD_CONSTRAINTS_ROUTED 0]} {
    reread_scene_constraints
}
report_scene_slack 6_2_route

# Hold that the extracted wires break is mended on the routed design, which
# is then routed again
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
if {$hold < $ROUTED_HOLD_MARGIN} {
    if {[setting HOLD_DELAY_CELLS] ne ""} {
        unset_dont_use $HOLD_DELAY_CELLS
    }
    repair_routed_hold $ROUTED_HOLD_MARGIN $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_scene_slack 6_2_route_repaired
    save_checkpoint 6_route
}
