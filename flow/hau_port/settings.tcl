# ----------------------------------------------------------------------------
# settings.tcl  Port partition settings by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core outline from the first synthesis. Placed at 84 by 70 um, its cells
# and taps took 3,860 um2 with scan flops, port buffers and repair, which at
# 58% needs 6,655 um2. At the planned 1.2 aspect that is 1,656 sites by 276
# rows, an even count so that both edges end on a ground rail.
set CORE_WIDTH        89.424
set CORE_HEIGHT       74.520
set CORE_MARGIN       1.080
set CORE_UTILIZATION  58

set PLACE_SITE        asap7sc7p5t
set TAP_CELL_NAME     TAPCELL_ASAP7_75t_R
set TAP_DISTANCE      25

# Band of RX capture and TX launch flops along the south edge
set PIN_BAND_HEIGHT   4.320

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set IO_PLACER_H       M4
set IO_PLACER_V       M3

# Edge of every port, by pattern
set PIN_SIDES {
    bottom {rx_clk rx_rst_n rx_data* rx_valid rx_start tx_clk tx_rst_n tx_fwd_clk tx_data* tx_valid tx_start}
    top    {clk_core core_rst test_clk test_mode scan_en scan_in* scan_out* lreq_* rsp_* wdp_* lnk_*}
}

# Stretch of the edge for some ports, as shares of its length
set PIN_SPANS {
    rx_*     bottom 0.00 0.50
    tx_*     bottom 0.50 1.00
    clk_core top    0.45 0.55
    rsp_*    top    0.00 0.50
    lreq_*   top    0.50 1.00
    wdp_*    top    0.50 1.00
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set PDN_STRAP_LAYER   M5
set PDN_STRAP_WIDTH   0.120
set PDN_STRAP_SPACING 0.072
set PDN_STRAP_PITCH   5.400
set PDN_STRAP_OFFSET  0.300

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

# Inputs with no clock, which only a synchronizer takes
set ASYNC_INPUTS       {rx_rst_n tx_rst_n}

# Chains by clock domain: clock, first chain, last chain
set SCAN_CHAINS {
    rx_clk   0  0
    tx_clk   1  1
    clk_core 2 15
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set PLACE_DENSITY          0.65
set MIN_ROUTING_LAYER      M2
set MAX_ROUTING_LAYER      M5
set MIN_CLK_ROUTING_LAYER  M4

set PORT_BUFFER_CELL       BUFx3_ASAP7_75t_L

set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set CLOCK_WIRE_LAYER          M5
set CTS_BUFFERS               {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set CTS_ROOT_BUFFER           BUFx12_ASAP7_75t_L
set CLOCK_PIN                 CLK

# Link clocks: one leaf per lane group, straight behind the clock mux
set RX_CLOCK_MUX              u_rx_clock_mux.u_select
set TX_CLOCK_MUX              u_tx_clock_mux.u_select
set CLOCK_OUTPUT_PIN          Y
set CLOCK_MUX_MASTER          AO22x2_ASAP7_75t_SL
set LANE_ROOT_BUFFER          BUFx12_ASAP7_75t_SL
set LANE_LEAF_BUFFER          BUFx4_ASAP7_75t_SL
set LANE_LEAF_INPUT_PIN       A

# Capture flops within 40 ps of the RX tree's mean arrival, under the 50 ps
# that port registers may stand from it. Each delay stage takes about 20 ps
# of the 120 ps insertion limit.
set RX_CAPTURE_OFFSET         40
set RX_CAPTURE_DELAY_BUFFER   BUFx2_ASAP7_75t_L
set RX_CAPTURE_MAX_STAGES     4

# Forwarded clock delay line, ahead of the inverter
set FORWARD_CLOCK             tx_fwd_clk
set FORWARD_INVERTER          u_tx_launch/u_forward_inverter.u_inverter
set FORWARD_INVERTER_INPUT    A
set FORWARD_DELAY_BUFFER      BUFx2_ASAP7_75t_L
set FORWARD_DELAY_MAX_STAGES  16
set FORWARD_BALANCE_TOLERANCE 40

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set SETUP_MARGIN              10

# Hold margins from make hold_estimate and the final timing of release 1.0
# (doc/floorplan.rst, section 10). The flow's extracted timing read at most
# 2.1 ps more hold slack than the sign-off's on the endpoints within 20 ps
# of zero, and flat timing read the partition's up to 0.7 ps lower, so the
# routed repair aims 3 ps. The tree's and global routes' estimates read
# scan hops up to 3.5 ps above their routed slack, which the earlier stages
# add, rounded up. Port inputs (scan_in, RX data) read 11 to 41 ps high
# there, and the routed repair takes them, on extracted wires.
set HOLD_MARGIN               7
set ROUTED_HOLD_MARGIN        3

# Hold repair may use the kit's delay cells, which the platform's list of
# weak cells bars. One delay cell replaces two to four buffers, and the
# sign-off's slew and capacitance limits judge their outputs.
set HOLD_DELAY_CELLS          {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

# The kit states no antenna rules and has no diode cell, so the route
# stage only counts violations here
set ANTENNA_DIODE_CELL        {}
set ANTENNA_RATIO_MARGIN      20
set FILL_CELLS                {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L
                               FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Stage from which the top's LEF and timing models are written
set ABSTRACT_SOURCE final
