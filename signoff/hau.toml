# ----------------------------------------------------------------------------
# hau.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/hau.limits.toml", "flow/hau/bumps.toml"]
design  = "designs/hau.json"

[files]
synth = "build/hau/1_synth.v"
def   = "build/hau/final.def"
gds   = "build/hau/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hau_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "hau_port"
lef  = "build/hau_port/views/hau_port.lef"
gds  = "build/hau_port/final.gds"
lib  = { slow = "build/hau_port/views/hau_port_slow.lib", typical = "build/hau_port/views/hau_port_typical.lib", fast = "build/hau_port/views/hau_port_fast.lib" }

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
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["reg_address[0]", "reg_address[1]"]
reason = "registers are word wide, and the specification ignores the two low byte address bits"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The core reset is asynchronous and reaches only the top's reset
# synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_clock_reset.u_reset_sync.stages"]
reason = "core reset from the chip, taken by its reset synchronizer"

# The PHY resets pass straight to the partitions, where each reaches only
# its own reset synchronizer. That is verified in the partition's sign-off.
[[crossing]]
scheme = "other"
from   = ["rx_rst_n_*", "tx_rst_n_*"]
to     = ["u_port*.rx_rst_n", "u_port*.tx_rst_n"]
reason = "PHY resets wired to the partition pins; each partition synchronizes its own"

# Scan inputs reach the partitions' chains, which functional mode holds on
# their functional inputs by scan_en
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "scan data into the partition chains, held off by scan_en outside shift"

# ----------------------------------------------------------------------------
# Release 1.3 goals, beside the specification's limits
# ----------------------------------------------------------------------------

# Release 1.1's 8,000 um2, plus the park point change's synthesized
# difference, 925.3 um2, with its 1,474 new registers counted as scan flops
# (0.3645 um2 each, not 0.2916), 107.5 um2 more: 9,032.8 um2 at release 1.3
# (finding G1). Release 1.4's mends add 335.0 um2
# synthesized (34,621.7 against 34,286.7, macros included in both) and 586
# registers, 42.7 um2 more as scan flops: 9,410.5 um2
[[goal]]
figure = "cell_area_um2"
max    = 9410.5

# Four partitions at their 5.2 mW goal, the top's own 14.5 mW goal and the
# SRAMs at their 1.1 figure, 38.76 mW of Liberty power and the 28.0 mW that
# the limits add for IR analysis (an estimate on typical-only models)
[[goal]]
figure = "power_mw"
max    = 102.1
