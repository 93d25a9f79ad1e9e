# ----------------------------------------------------------------------------
# hau_port.toml  Sign-off configuration of the link-port partition
# ----------------------------------------------------------------------------
include = "signoff/hau_port.limits.toml"
design  = "designs/hau_port.json"

[files]
synth = "build/hau_port/1_synth.v"
def   = "build/hau_port/final.def"
gds   = "build/hau_port/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hau_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hau_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# South edge, RX: data changes 150 to 450 ps after rx_clk rise at the pins
[[timing.port]]
name     = "rx_data*"
modes    = ["func"]
input_ns = [0.150, 0.450]
against  = "pin"

[[timing.port]]
name     = "rx_valid"
modes    = ["func"]
input_ns = [0.150, 0.450]
against  = "pin"

[[timing.port]]
name     = "rx_start"
modes    = ["func"]
input_ns = [0.150, 0.450]
against  = "pin"

# South edge, TX: valid 350 ps either side of each tx_fwd_clk rise at the pins
[[timing.port]]
name      = "tx_data*"
modes     = ["func"]
output_ns = [-0.350, 0.350]
against   = "pin"

[[timing.port]]
name      = "tx_valid"
modes     = ["func"]
output_ns = [-0.350, 0.350]
against   = "pin"

[[timing.port]]
name      = "tx_start"
modes     = ["func"]
output_ns = [-0.350, 0.350]
against   = "pin"

# Top-facing ports are registered inside, so the top gets 60% of the period.
# The top's inputs arrive no earlier than 20 ps (doc/integration.rst).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Memories of the top, for the bench that tests the partition in place
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The PHY resets are asynchronous and each reaches only its own three-stage
# reset synchronizer
[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_rx_reset_sync.stages"]
reason = "rx_clk reset from the PHY, taken by its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["tx_rst_n"]
to     = ["u_tx_reset_sync.stages"]
reason = "tx_clk reset from the PHY, taken by its reset synchronizer"

# Each FIFO reset bridge passes its request and its echo between the two
# clocks through three-stage reset synchronizers
[[crossing]]
scheme = "synchroniser"
stages = 3
from   = ["u_rx_reset_bridge.hold_a", "u_rx_reset_bridge.hold_b",
          "u_rx_reset_bridge.u_seen_in_a.stages[2]", "u_rx_reset_bridge.u_seen_in_b.stages[2]",
          "u_tx_reset_bridge.hold_a", "u_tx_reset_bridge.hold_b",
          "u_tx_reset_bridge.u_seen_in_a.stages[2]", "u_tx_reset_bridge.u_seen_in_b.stages[2]"]
reason = "reset request and echo of the joint FIFO reset, held until echoed back"

# Gray-coded FIFO pointers, one two-flop synchronizer per bit. Its stages
# are cleared by the joint FIFO reset of their own side. A side in reset
# holds its pointer and clears it only while the bridge shows the other side
# in reset, so the jump to zero never reaches a running synchronizer.
[[crossing]]
scheme   = "synchroniser"
from     = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.write_gray", "u_tx_fifo.read_gray"]
gated_by = ["u_rx_reset_bridge.hold_a", "u_rx_reset_bridge.hold_b",
            "u_rx_reset_bridge.u_echo_in_a.stages[2]", "u_rx_reset_bridge.u_echo_in_b.stages[2]",
            "u_rx_reset_bridge.u_seen_in_a.stages[2]", "u_rx_reset_bridge.u_seen_in_b.stages[2]",
            "u_tx_reset_bridge.hold_a", "u_tx_reset_bridge.hold_b",
            "u_tx_reset_bridge.u_echo_in_a.stages[2]", "u_tx_reset_bridge.u_echo_in_b.stages[2]",
            "u_tx_reset_bridge.u_seen_in_a.stages[2]", "u_tx_reset_bridge.u_seen_in_b.stages[2]"]
reason   = "Gray pointers of the RX and TX FIFOs, one bit changes per step, cleared only while the reading side is in reset"

# FIFO words are read only at entries that the synchronized write pointer
# has passed, and stay unchanged until the synchronized read pointer frees them.
# A reset of either side clears each pointer while the other side is held, so
# neither side reads an entry that the other has not written since its reset.
[[crossing]]
scheme = "qualified"
from   = ["u_rx_fifo.g_entry[*].stored", "u_tx_fifo.g_entry[*].stored"]
reason = "FIFO words, selected by the read pointer behind the synchronized write pointer, each pointer cleared while the other side is in reset"

# ----------------------------------------------------------------------------
# Release 1.1 goals, beside the specification's limits
# ----------------------------------------------------------------------------

[[goal]]
figure = "cell_area_um2"
max    = 4250

[[goal]]
figure = "power_mw"
max    = 5.2
