# ----------------------------------------------------------------------------
# pdn.tcl  Power grid
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_floorplan

source [file join $flow_dir $design pdn.tcl]
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_checkpoint 3_pdn
