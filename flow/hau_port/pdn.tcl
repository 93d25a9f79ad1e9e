# ----------------------------------------------------------------------------
# pdn.tcl  Port partition power grid, M1 and M2 rails, M5 straps
# ----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps are the partition's supply pins; the top joins them from M6
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_STRAP_LAYER

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer $PDN_STRAP_LAYER -width $PDN_STRAP_WIDTH \
    -spacing $PDN_STRAP_SPACING -pitch $PDN_STRAP_PITCH -offset $PDN_STRAP_OFFSET \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $PDN_STRAP_LAYER]
