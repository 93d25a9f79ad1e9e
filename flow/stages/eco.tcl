# ----------------------------------------------------------------------------
# eco.tcl  Functional ECO on a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

load_scenes 6_0_start
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# The touched nets alone are routed again where ECO_REROUTE is "touched",
# every signal net where it is "all"
set reroute [eco_switch ECO_REROUTE all]
if {$reroute ni {all touched}} {
    error "eco: ECO_REROUTE must be all or touched, not $reroute"
}
if {$reroute eq "touched"} {
    global_route -start_incremental
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    dict set ::eco_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
write_eco_start [file join $build_dir eco_start.tcl]

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH)
set swept [sweep_dead_cells]
puts "eco: [llength $swept] dead cells swept"
swap_new_registers

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# New cells start at the mean place of the cells they connect to. The
# patch puts over 6,000 cells among the slot table's, so the global placer
# first spreads them at a low density, with every start cell locked.
set ECO_MAX_DISPLACEMENT 60
set ECO_PLACE_DENSITY    0.62
seed_new_cells
legalize_new_cells 1
connect_new_clocks
stitch_new_flops
legalize_new_cells
report_design_area
save_checkpoint 6_1_eco_place

# Slew, capacitance and fanout that the new loads break. Start cells and
# nets away from the new cells are held, since the start met its limits.
# The repair keeps to the limits: the router's own cures for crosstalk on
# nets into and over the blocks, which no sign-off limit asks for, took
# 1,429 nets and over 1,500 buffers in run 029's kept attempt.
if {[eco_switch ECO_LIMITS_ONLY 1]} {
    eco_limits_only
}
puts "eco: [hold_start_cells_outside_reach] start cells and [hold_untouched_nets] nets held"
repair_design
release_held
legalize_new_cells
save_checkpoint 6_2_eco_repair

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The incremental route of the touched nets alone left the channel between
# the tag macros and bank 0 crowded, and its detailed route kept 300 to
# 2,000 violations there, also with rounds that route again every net near
# a violation (ECO_DRT_ROUNDS). Every signal net is therefore routed again,
# on the start's placement and clock tree with the new cells added, except
# the nets of the port cells, which no change reaches. Their wires stay as
# the start's, so the ports' timing stays that of release 1.1.
set rerouted 0
set block [ord::get_db_block]
set kept_nets {}
if {[eco_switch ECO_KEEP_PORT_WIRES 1]} {
    set kept_nets [port_cell_nets]
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {$reroute eq "touched" && ![net_touched_by_eco $net]} {
        continue
    }
    if {[dict exists $kept_nets [$net getName]] && ![net_touched_by_eco $net]} {
        incr kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted nets taken off, $kept port cells' nets kept"
if {$reroute eq "touched"} {
    global_route -end_incremental -congestion_report_file [report_file 6_3_eco_congestion.rpt]
} else {
    global_route -congestion_report_file [report_file 6_3_eco_congestion.rpt]
}

set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas $ANTENNA_DIODE_CELL -ratio_margin $ANTENNA_RATIO_MARGIN
}
set drt_args {}
if {[eco_switch ECO_DRT_END_ITER ""] ne ""} {
    lappend drt_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc [report_file 6_3_eco_route_drc.rpt] {*}$drt_args

# Rounds in which the wires of every net within reach of a violation that
# the detailed route left are taken off, and those nets routed again
set rounds [eco_switch ECO_DRT_ROUNDS 0]
set reach  [eco_switch ECO_DRT_REACH 2.0]
for {set round 1} {$round <= $rounds} {incr round} {
    set boxes [drc_report_boxes [report_file 6_3_eco_route_drc.rpt] $reach]
    if {[llength $boxes] == 0} {
        break
    }
    global_route -start_incremental
    set taken [take_off_wires_near $boxes]
    puts "eco: round $round, [llength $boxes] violations, wires of $taken nets within $reach um taken off"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc [report_file 6_3_eco_route_drc.rpt] {*}$drt_args
}
puts "antenna violations after detailed route: [check_antennas]"
save_checkpoint 6_3_eco_route
