# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, tracks, taps and pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_libraries
read_verilog [file join $build_dir 1_synth.v]
link_design $design
read_constraints

# Outline, regions and macros
source [file join $flow_dir $design floorplan.tcl]

# Tracks
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Taps and end caps
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME

# Pins
source [file join $flow_dir $design pins.tcl]

report_design_area
save_checkpoint 2_floorplan
