# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, constraints on the built tree, setup repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

load_checkpoint 4_place

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The platform prices clock wires at the lowest layers' resistance. Trees
# are routed on the top signal layer, so they are priced there.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# Branches that the level builds by hand
set branches [file join $flow_dir $design clock_tree.tcl]
if {[file exists $branches]} {
    source $branches
    build_clock_branches
}

# Trees, with a bound on skew where the level sets one
set skew_bound {}
if {[setting CTS_MAX_SKEW] ne ""} {
    set skew_bound [list -max_skew $CTS_MAX_SKEW]
}
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
    -no_gate_clones {*}$skew_bound
detailed_placement

# Loads that the level hangs on the built tree
if {[info procs finish_clock_branches] ne ""} {
    finish_clock_branches
}

# Scan chains walked leaf by leaf
restitch_by_leaf

# Port budgets count from the built tree's mean arrival, so the constraints
# are read again on it
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_slack 5_1_tree_built
report_clock_latency > [report_file 5_1_tree_latency.rpt]

# Electrical and setup repair at the slow corner
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN
detailed_placement

# Port registers of a hand-built branch are brought near their tree's mean,
# and forwarded clocks are balanced against the repaired launch paths
if {[info procs balance_forwarded_clock] ne ""} {
    estimate_parasitics -placement
    balance_capture_clock
    balance_forwarded_clock
}
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_slack 5_1_tree
report_clock_latency >> [report_file 5_1_tree_latency.rpt]
if {[info procs report_link_clocks] ne ""} {
    report_link_clocks [report_file 5_1_tree_link_clocks.rpt]
}
save_checkpoint 5_1_tree
