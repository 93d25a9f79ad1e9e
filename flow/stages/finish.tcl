# ----------------------------------------------------------------------------
# finish.tcl  Filler cells, checks and the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes $::env(FINISH_SOURCE)

# Rows filled around the taps
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Wiring and rule checks
puts "wiring faults: [check_wiring]"
detailed_route -check_only -output_drc [report_file 7_final_drc.rpt]
puts "antenna violations: [check_antennas]"

# Extraction drops the router's patches, so the final files are written first
write_db      [file join $build_dir final.odb]
write_def     [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# Parasitics for the hand-off, and for the final timing reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
if {[setting REREAD_CONSTRAINTS_ROUTED 0]} {
    reread_scene_constraints
}
report_design_area
report_scene_slack 7_final
report_checks -scenes func_slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [report_file 7_final_paths.rpt]
report_checks -scenes func_fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> [report_file 7_final_paths.rpt]

# Link clocks at both corners
set branches [file join $flow_dir $design clock_tree.tcl]
if {[file exists $branches]} {
    source $branches
}
if {[info procs report_link_clocks] ne ""} {
    foreach corner $corners {
        report_link_clocks [report_file 7_final_link_clocks_$corner.rpt] func_$corner
    }
}
