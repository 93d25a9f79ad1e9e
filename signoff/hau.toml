# ----------------------------------------------------------------------------
# hau.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/hau.limits.toml", "flow/hau/bumps.toml"]
design  = "designs/hau.json"

[files]
synth = "build/hau/1_synth.v"
def   = "build/hau/4_place.def"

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
