# ----------------------------------------------------------------------------
# settings.tcl  Targets for the floorplan check's failing case
# ----------------------------------------------------------------------------

set CORE_UTILIZATION  58
set MAX_ROUTING_LAYER M5

set PIN_SIDES {
    bottom {clk_* scan_*}
    top    {data_*}
}
set PIN_SPANS {
    clk_* bottom 0.0 0.25
}

set MACRO_LEFS [list [file join $::env(PLATFORM_DIR) lef fakeram7_256x32.lef]]
set MACRO_ORIENTATIONS {
    fakeram7_* {R0 MY}
}

set SCAN_FLOP_PATTERN SDFH*
set SCAN_IN_PIN       SI
set SCAN_OUT_PIN      QN
set SCAN_MAX_LENGTH   2
set SCAN_CHAINS {
    clk_a 0 0
}
