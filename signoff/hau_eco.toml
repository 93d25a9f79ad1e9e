# ----------------------------------------------------------------------------
# hau_eco.toml  Sign-off configuration of the top after its ECO
# ----------------------------------------------------------------------------
include = ["signoff/hau_eco.limits.toml", "flow/hau/bumps.toml", "signoff/hau_eco_frozen.toml"]
design  = "designs/hau_eco.json"

[files]
synth = "build/hau_eco/1_synth.v"
def   = "build/hau_eco/final.def"
gds   = "build/hau_eco/final.gds"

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
# The ECO's start and its own goals
# ----------------------------------------------------------------------------

# The routed top of release 1.1. The cells that the patch removes, and
# those that its repair resizes, and the new and removed clock sinks are
# listed in signoff/hau_eco_frozen.toml.
[frozen]
start  = "build/hau/6_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "functional ECO of the park point on the routed top of release 1.1"

# Bounds set from the patch's synthesized size before its first ECO run:
# 1,474 registers and 5,531 gates copied, with a quarter more for repair
# buffers and hold cells. The nets bound is unchanged from the first
# bounds, which were set for an incremental route of the patch's nets.
[[goal]]
figure = "cells_added"
max    = 8800

[[goal]]
figure = "cells_removed"
max    = 500

[[goal]]
figure = "cells_resized"
max    = 400

[[goal]]
figure = "nets_rerouted"
max    = 14000

# Release 1.1's 7,890.1 um2 and the patch's 925.3 um2 of synthesized area
[[goal]]
figure = "cell_area_um2"
max    = 8815.4

# Four partitions at their 5.2 mW goal, the top's own 14.5 mW goal and the
# SRAMs at their 1.1 figure, 38.76 mW of Liberty power and the 28.0 mW that
# the limits add for IR analysis (an estimate on typical-only models)
[[goal]]
figure = "power_mw"
max    = 102.1
