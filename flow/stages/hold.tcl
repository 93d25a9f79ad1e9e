# ----------------------------------------------------------------------------
# hold.tcl  Hold repair in both modes at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes 5_1_tree
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement
report_scene_slack 5_cts_before

# Scan clock branches that the level balances by hand before hold repair
set branches [file join $flow_dir $design clock_tree.tcl]
if {[file exists $branches]} {
    source $branches
}
if {[info procs balance_test_clock] ne ""} {
    balance_test_clock
    estimate_parasitics -placement
    report_scene_slack 5_cts_balanced
}

repair_hold_with_delay_cells $HOLD_MARGIN
hold_block_budgets
repair_setup_misses
detailed_placement

# Hold padding of the launch paths in shift mode moves their data later, so
# forwarded clocks are balanced again over both corners
if {[info procs balance_forwarded_clock] ne ""} {
    estimate_parasitics -placement
    balance_forwarded_clock
}
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_scene_slack 5_cts
save_checkpoint 5_cts
