# ----------------------------------------------------------------------------
# place.tcl  Global placement, scan stitching, detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

load_checkpoint 3_scan

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
                   -clock  $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global placement
global_placement -timing_driven -density $PLACE_DENSITY

# Scan chains by location
stitch_scan_chains

# Port buffers, buffer trees and electrical repair. scan_en is held
# constant in the functional mode, so the case is lifted here to give it a
# port buffer and a buffer tree.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER_CELL
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]

# Setup repair, so that a long wire the placer stretches gets a stronger
# driver or a buffer before the design is judged at placement
repair_timing -setup -setup_margin 0

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_slack 4_place
save_checkpoint 4_place
