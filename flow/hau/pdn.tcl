# ----------------------------------------------------------------------------
# pdn.tcl  Top power grid, M1 and M2 rails, straps M5 to M9
# ----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the top's supply pins; the bumps feed them
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
foreach {layer values} $PDN_STRAPS {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Vias
proc connect_layers {grid lower upper} {
    set pair [list $lower $upper]
    if {[dict exists $::PDN_CUT_PITCH $pair]} {
        add_pdn_connect -grid $grid -layers $pair -cut_pitch [dict get $::PDN_CUT_PITCH $pair]
    } else {
        add_pdn_connect -grid $grid -layers $pair
    }
}

connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6
connect_layers core M6 M7
connect_layers core M7 M8
connect_layers core M8 M9

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partitions: their M5 straps are their supply pins, joined by the M6
# straps that cross them
define_pdn_grid -name partitions -macro -cells $PARTITION_MASTER -voltage_domains CORE \
    -halo [lrepeat 4 $MACRO_HALO]
connect_layers partitions M5 M6

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps.
# The pitch keeps every strap inside the pins' span on the narrow macros.
define_pdn_grid -name srams -macro -cells $SRAM_MASTERS -voltage_domains CORE \
    -halo [lrepeat 4 $MACRO_HALO]
lassign $PDN_SRAM_STRAPS width spacing pitch offset
add_pdn_stripe -grid srams -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
connect_layers srams M4 M5
connect_layers srams M5 M6
