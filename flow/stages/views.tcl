# ----------------------------------------------------------------------------
# views.tcl  Abstract LEF and one-corner timing model of a block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set view      $::env(VIEW)
set views_dir [file join $build_dir views]

if {$view eq "lef"} {
    read_db [file join $build_dir $ABSTRACT_SOURCE.odb]
    write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.lef]
    exit
}

# The model must not count the driving cell of the clock ports into its
# arcs, so it is written from a copy of the constraints without drivers
set source [open $::env(SDC_FUNC)]
set copy   [open [file join $views_dir ${design}_views.sdc] w]
foreach line [split [read $source] \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $source
close $copy

# One corner in each session, so that every arc is that corner's own. The
# tree is built, so clocks are propagated over the extracted wires.
set ::clock_tree_built 1
load_checkpoint $ABSTRACT_SOURCE $view [file join $views_dir ${design}_views.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${design}_$view [file join $views_dir ${design}_$view.lib]
