# ----------------------------------------------------------------------------
# enable_registers.tcl  Registers that hold under an enable, from RTL
# ----------------------------------------------------------------------------

yosys -import

foreach name {ENABLE_TOP ENABLE_RTL ENABLE_INCLUDE ENABLE_LIBS ENABLE_JSON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  enable_registers: $name is not set"
        exit 1
    }
}
set top $::env(ENABLE_TOP)

# Cells behind the wrappers, and the SRAMs, as black boxes
foreach lib $::env(ENABLE_LIBS) {
    read_liberty -lib $lib
}

# Unpacked arrays stay registers, so that each slot is a flop as in the
# netlist. A hardened partition is a black box at the level above it.
set blackboxes {}
if {[info exists ::env(ENABLE_BLACKBOXES)]} {
    foreach module $::env(ENABLE_BLACKBOXES) {
        lappend blackboxes --blackboxed-module $module
    }
}
read_slang --no-implicit-memories {*}$blackboxes -I $::env(ENABLE_INCLUDE) --top $top {*}$::env(ENABLE_RTL)
hierarchy -top $top

# Hold feedback folded into enables. A write at a variable index comes
# as a bitwise multiplexer, split here into one multiplexer per bit so that
# each bit's feedback can be followed.
flatten
opt_clean
techmap -map [file join [file dirname [info script]] bit_mux_map.v] t:\$bwmux
opt_clean
opt_dff
opt_clean

tee -o $::env(ENABLE_JSON).stat stat
write_json $::env(ENABLE_JSON)
