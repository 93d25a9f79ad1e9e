# ----------------------------------------------------------------------------
# settings.tcl  Top level settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The partition's views come from its own build, or from the folder that
# PARTITION_VIEWS names
set PARTITION_MASTER  hau_port
set PARTITION_VIEWS   [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : "build/hau_port/views"}]

set BANK_MASTER       fakeram_256x128
set TAG_MASTER        fakeregfile_128x64
set LINK_MASTER       fakeram7_256x32
set SRAM_MASTERS      [list $BANK_MASTER $TAG_MASTER $LINK_MASTER]

set MACRO_LEFS        [concat [lmap name $SRAM_MASTERS { file join $::env(PLATFORM_DIR) lef $name.lef }] \
                          [file join $PARTITION_VIEWS $PARTITION_MASTER.lef]]
set MACRO_LIBS_SLOW   [concat [lmap name $SRAM_MASTERS { file join $::env(PLATFORM_DIR) lib NLDM $name.lib }] \
                          [file join $PARTITION_VIEWS ${PARTITION_MASTER}_slow.lib]]
set MACRO_LIBS_FAST   [concat [lmap name $SRAM_MASTERS { file join $::env(PLATFORM_DIR) lib NLDM $name.lib }] \
                          [file join $PARTITION_VIEWS ${PARTITION_MASTER}_fast.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core outline from the first synthesis: own cells, SRAMs and partition
# outlines over 52% utilization at 2:1, on whole site columns of 0.432 um
# and row pairs of 2.16 um, and the port strip below the partitions
set CORE_WIDTH        416.880
set CORE_HEIGHT       213.840
set CORE_MARGIN       2.160
set CORE_UTILIZATION  52

set PLACE_SITE        asap7sc7p5t
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_R
set TAP_DISTANCE      25

# Macro positions snap to these steps, so that rows, tracks and the macros'
# own pins line up
set GRID_X            0.432
set GRID_Y            2.160

# Rows keep this far from every macro, and a row piece narrower than the
# least width is removed, because it would get no tap
set MACRO_HALO        2.160
set ROW_MIN_WIDTH     14.0

# Orientations that the macro rows use
set MACRO_ORIENTATIONS {
    hau_port           {R0}
    fakeram_256x128    {R0 MY}
    fakeregfile_128x64 {MY}
    fakeram7_256x32    {R0}
}

# Partition row on the south edge, above a strip of rows along the core
# edge. The partitions leave no rows beside their south pins, so the strip
# takes the cells on those pins' nets right below the pins.
set PARTITION_CHANNEL 12.0
set PORT_STRIP        2.160
set STAGING_BAND      15.120

# SRAM row above the staging band; each pin channel is shared by the two
# macros whose pins face into it
set SRAM_CHANNEL      21.600

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set IO_PLACER_H       M4
set IO_PLACER_V       M5

# Edge of every port, by pattern
set PIN_SIDES {
    bottom {rx_clk_* rx_rst_n_* rx_data_* rx_valid_* rx_start_* tx_clk_* tx_rst_n_* tx_fwd_clk_* tx_data_* tx_valid_* tx_start_*}
    top    {clk_core eng_*}
    left   {reg_* test_clk test_mode scan_en scan_in* scan_out* rst_core_n}
}

# Stretch of the north and west edges for each group, as fractions of the
# edge from its west or south end. Patterns with the same stretch share it,
# in this order. The south pins follow the partitions' own pins.
set PIN_SPANS {
    eng_cmd_*  top  0.05 0.18
    eng_rsm_*  top  0.05 0.18
    eng_wdp_*  top  0.18 0.48
    clk_core   top  0.49 0.51
    eng_rdr_*  top  0.52 0.95
    test_*     left 0.41 0.72
    rst_core_n left 0.41 0.72
    scan_*     left 0.41 0.72
    reg_*      left 0.72 0.98
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Straps by layer: width, spacing from VDD to VSS, pitch and offset. M5
# feeds the rails and the SRAMs' M4 pins, M6 joins the partitions' M5
# straps, and M8 and M9 carry the current from the bumps.
set PDN_STRAPS {
    M5 {0.120 0.072  5.400 0.300}
    M6 {0.288 0.096  5.400 0.513}
    M7 {0.544 0.096 10.800 1.000}
    M8 {1.600 3.800 10.800 2.000}
    M9 {1.600 3.800 10.800 2.000}
}

# M5 straps over the SRAMs, within the span of their M4 supply pins
set PDN_SRAM_STRAPS   {0.120 0.072 4.000 1.000}

# Via cut pitch by layer pair, for the spacing rules of V6 to V8
set PDN_CUT_PITCH {
    {M6 M7} 0.078
    {M7 M8} 0.078
    {M8 M9} 0.114
}

# Bumps on M9: a square array, VDD and VSS alternating like a checkerboard,
# so that each rail has a bump every 50 um along both axes
set BUMP_PITCH        25.0
set BUMP_SIZE         16.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set SCAN_SWAP_PATTERN  {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set SCAN_SWAP_TARGET   SDFHx%s_ASAP7_75t_%s
set SCAN_PIN_MAP       {CLK CLK D D QN QN}
set SCAN_FLOP_PATTERN  SDFH*
set CLOCK_GATE_PATTERN ICG*
set SCAN_ENABLE_PORT   scan_en
set SCAN_ENABLE_PIN    SE
set SCAN_IN_PIN        SI
set SCAN_OUT_PIN       QN
set SCAN_MAX_LENGTH    700

# The top's own chains; scan_in and scan_out 14 to 77 pass through to the
# partitions. Fourteen chains keep the top's 9,099 flops at most 650 a
# chain, under the flow's 700.
set SCAN_CHAINS {
    clk_core 0 13
}

# Inputs with no clock, which only a synchronizer takes
set ASYNC_INPUTS       {rst_core_n}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set PLACE_DENSITY          0.60
set MIN_ROUTING_LAYER      M2
set MAX_ROUTING_LAYER      M7
set MIN_CLK_ROUTING_LAYER  M4

set PORT_BUFFER_CELL       BUFx3_ASAP7_75t_L

set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set CLOCK_WIRE_LAYER          M5
set CTS_BUFFERS               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER           BUFx12_ASAP7_75t_L

# The tree builder spends skew on timing unless bounded. The bound leaves
# a reserve for routing under the specification's 100 ps.
set CTS_MAX_SKEW              60

# Link clock ports, wired straight to the partitions' pins
set LINK_CLOCK_PORTS          {rx_clk_* tx_clk_*}

# TX outputs, whose port buffers later repairs leave alone
set LINK_OUTPUT_PORTS         {tx_data_* tx_valid_* tx_start_* tx_fwd_clk_*}

# Cells that move each partition's scan clock towards the top's tree. OCV
# derates take a tenth of every added delay from the hold window, and the
# window must hold at both corners: a large LVT buffer loses the least of
# it and slows at SS about as the tree does, where delay cells lose twice
# as much and RVT cells slow too far at SS.
# test_clk from its pin to the clock mux and the partitions, a buffer at
# least every step
set TEST_CLOCK_PORT           test_clk
set TEST_CLOCK_FEED_BUFFER    BUFx12_ASAP7_75t_L
set TEST_CLOCK_FEED_STEP      80

set TEST_CLOCK_DELAY_CELL     BUFx12_ASAP7_75t_L
set TEST_CLOCK_MAX_CELLS      28

# Launch hold slack that the buffers above must reach at the placement
# estimate: the 3 ps guard of the routed repair, and the 5.2 ps by which
# that estimate read the TX outputs above their routed slack at FF (make
# hold_estimate). The capture paths are padded by hold repair.
set TEST_CLOCK_LAUNCH_MARGIN  9


# SRAM clock pins move from the macro tree to the register tree
set CORE_CLOCK                clk_core
set CLOCK_MUX                 u_clock_reset.u_clock_mux.u_select
set CLOCK_PIN                 CLK
set CLOCK_OUTPUT_PIN          Y
set CLOCK_BUFFER_PATTERN      BUF*
set CLOCK_BUFFER_INPUT_PIN    A
set SRAM_CLOCK_PINS           {clk wclk rclk}

# Each SRAM clock pin (25 fF) gets a leaf buffer of its own, the strongest
# first, moved up the tree or weakened step by step until the pin lands
# between the flops' 25th and 99th percentile arrival. The weakest still
# keeps the pin's slew inside the clock slew limit.
set SRAM_CLOCK_BUFFERS        {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set SRAM_CLOCK_WINDOW         {0.25 0.99}
set SRAM_CLOCK_ROUNDS         12

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The tree stage is the first to time the engine and register ports
# against the built tree's mean arrival, which puts early-clocked capture
# registers up to 60 ps behind their ideal budget. With 10 ps in hand there,
# an engine input into the write-data pull's counter ended at +24 ps once
# routed (run 037), so the tree's repair keeps 30 ps.
set SETUP_MARGIN              30

# Hold margins from make hold_estimate and the final timing (doc/floorplan.rst,
# section 10). On release 1.3's first top the flow's final timing read up
# to 4.7 ps more hold slack than the sign-off at the scan hops within 20 ps
# of zero, from the two extractions alone, and 1.9 ps more at port inputs
# (run 037, section 4). With 0.7 ps for flat timing, rounded up, the routed
# repair aims 6 ps. The tree's and global routes' estimates read scan hops
# up to 3.5 ps above their routed slack, which the earlier stages add,
# rounded up. Port inputs (scan_in, RX data) read 11 to 41 ps high there,
# and the routed repair takes them, on extracted wires.
set HOLD_MARGIN               7
set ROUTED_HOLD_MARGIN        6

# Port delays count from the register nearest the mean clock arrival, which
# the route and finish stages pick on a checkpoint without wires. That pick
# read port inputs 3.4 ps above the final timing in shift mode at FF (run
# 037), so both stages read the constraints again on the extracted wires.
# The partition keeps release 1.1's layout, and its stages as they were.
set REREAD_CONSTRAINTS_ROUTED 1

# Hold repair may use the kit's delay cells, which the platform's list of
# weak cells bars. One delay cell replaces two to four buffers, and the
# sign-off's slew and capacitance limits judge their outputs.
set HOLD_DELAY_CELLS          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# On the global routes the top's capture clocks read 16 to 33 ps later
# than on the placement estimate, on engine inputs and partition outputs
# alike, and the repair there added 2,512 buffers, mostly on ends that met
# hold once routed (run 024). Only scan hops, for which the margin above
# was derived, are repaired there. The routed repair takes the others.
set GROUTE_HOLD_ENDS          scan

# Setup on the global routes, from make hold_estimate on the gated RTL: the
# 34 endpoints under the 10 ps margin there read 12.1 to 168.2 ps below
# their routed slack, and none fell under it once routed. Repair there
# starts 12 ps lower, where the estimate can still be right.
set GROUTE_SETUP_MARGIN       -2

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# The kit states no antenna rules and has no diode cell, so the route
# stage only counts violations here
set ANTENNA_DIODE_CELL        {}
set ANTENNA_RATIO_MARGIN      20
set FILL_CELLS                {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                               FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
