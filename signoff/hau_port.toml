# ----------------------------------------------------------------------------
# hau_port.toml  Sign-off configuration of the link-port partition
# ----------------------------------------------------------------------------
include = "signoff/hau_port.limits.toml"
design  = "designs/hau_port.json"

[files]
synth = "build/hau_port/1_synth.v"
def   = "build/hau_port/4_place.def"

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

# Top-facing ports are registered inside, so the top gets 60% of the period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.565]
output_ns = [0.0, 0.565]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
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
