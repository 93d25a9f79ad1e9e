# ----------------------------------------------------------------------------
# eco_repair.tcl  Timing repair of an ECO on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_edit.tcl]

# The routed ECO is timed in a session of its own: in the session that
# routed it, the timer kept estimates of the wires taken off and read
# -721 ps of setup slack, where a new session on the same wires reads -50
load_scenes 6_3_eco_route
source [file join $build_dir eco_start.tcl]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_scene_slack 6_3_eco_route

# Only misses that the ECO made are left to repair, since the start met
# every check. Start cells that share no net with a new cell and lie on no
# path under its margin are held. ECO_REPAIR_SCOPE "reach" holds those on
# such paths too, and "all" holds none.
set scope [eco_switch ECO_REPAIR_SCOPE paths]
if {$scope eq "reach"} {
    puts "eco: [hold_start_cells_outside_reach] start cells kept out of the repair"
} elseif {$scope eq "paths"} {
    set held [hold_start_cells_outside_reach $SETUP_MARGIN $ROUTED_HOLD_MARGIN]
    puts "eco: $held start cells kept out of the repair"
} elseif {$scope ne "all"} {
    error "eco: ECO_REPAIR_SCOPE must be all, reach or paths, not $scope"
}

# A net between held cells alone is held too, or the repair could buffer
# a start net such as a clock feed
if {$scope ne "all"} {
    set held_cells [dict create]
    foreach name $::eco_held {
        dict set held_cells $name 1
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set free 0
        foreach iterm [$net getITerms] {
            if {![dict exists $held_cells [[$iterm getInst] getName]]} {
                set free 1
                break
            }
        }
        if {!$free} {
            lappend ::eco_held_nets [$net getName]
        }
    }
    set_dont_touch [get_nets $::eco_held_nets]
    puts "eco: [llength $::eco_held_nets] nets between held cells kept out of the repair"
}
if {[eco_switch ECO_LIMITS_ONLY 1]} {
    eco_limits_only
}
if {[setting HOLD_DELAY_CELLS] ne ""} {
    unset_dont_use $HOLD_DELAY_CELLS
}
# The port cells stay as the start's (ECO_HOLD_PORTS)
set hold_ports [eco_switch ECO_HOLD_PORTS 1]
if {$hold_ports} {
    puts "eco: [hold_port_cells] port cells kept out of the repair"
}
repair_routed_eco $SETUP_MARGIN $ROUTED_HOLD_MARGIN $::env(PLATFORM_DIR)/rcx_patterns.rules
release_held

# Hold ends that the held cells kept from the repair, with every cell but
# the port cells free
if {$hold_ports} {
    hold_port_cells
}
repair_routed_hold $ROUTED_HOLD_MARGIN $::env(PLATFORM_DIR)/rcx_patterns.rules
release_held
report_scene_slack 6_4_eco_repaired
report_eco_changes [report_file eco_changes.rpt]
save_checkpoint 6_eco
