# ----------------------------------------------------------------------------
# budgets.tcl  Partition input budgets held by the top
# ----------------------------------------------------------------------------

# Each partition counts on its top-facing inputs changing no earlier than
# 20 ps after the clock at its reference register. The partition's view
# gives hold at a pin only as the partition's own repair needs it, and in
# shift mode the scan inputs met the view with the repair's margin but
# reached the partitions 7.5 ps after the reference (run 024). Their
# view slack is their arrival after the reference, less the budget, plus
# the partition's own slack there (3 to 7 ps), less the 8 ps uncertainty,
# plus about 28 ps of reconvergence credit on the test clock. The budget
# and the 2 ps guard of the check's last wire then need 29 ps of view
# slack, to which these pins are repaired. Run 024 x8 read 35.6 ps.
set ::BUDGET_PINS   {scan_in[*]}
set ::BUDGET_MARGIN 29

proc hold_partition_budgets {} {
    set pins {}
    foreach instance [get_cells -filter "ref_name == $::PARTITION_MASTER" *] {
        set name [get_full_name $instance]
        foreach pattern $::BUDGET_PINS {
            lappend pins {*}[get_pins $name/$pattern]
        }
    }
    set_aside_hold_ends except $::BUDGET_MARGIN $pins
    repair_hold_with_delay_cells $::BUDGET_MARGIN
    restore_hold_ends
}
