# ----------------------------------------------------------------------------
# pnr_hooks.tcl  Router-specific hold repair commands
# ----------------------------------------------------------------------------

# laypnr pads ends that already meet the hold margin, for coupling and
# variation that the sign-off does not time (RSZ-9495). The flow's margins
# are derived from measured estimate errors, so only ends under the margin
# are repaired.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Hold on the routed design: repair on extracted wires, route again and
# undo rounds that made timing worse
proc repair_routed_hold {margin rules} {
    repair_routed_timing -skip_design -hold_margin $margin -hold_args {-hold_missed_only} \
        -extract_args [list -ext_model_file $rules]
}

# Setup and hold of an ECO on extracted wires, with no area recovery, so
# that only ends which miss are repaired
proc repair_routed_eco {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules]
}

# The router's repair also buffers nets into or over hardened blocks and
# macros for crosstalk (RSZ-9972), which no sign-off limit asks for. An ECO
# that repairs only what it broke leaves those cures off; slew,
# capacitance and timing are still repaired.
proc eco_limits_only {} {
    set_signoff_parts -noise_cures 0
}
