# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of one level to ASAP7 cells
# ----------------------------------------------------------------------------

set design      $::env(DESIGN)
set build_dir   $::env(BUILD_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow corner, with the macros' views last
foreach lib [concat $::env(LIB_SLOW) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}

# Flops map to DFFHQN only, so that every register has an SDFH twin for the
# scan swap. Clock gates come from the wrapper alone.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*} $::env(SYNTH_DONT_USE)]

# Design
set blackboxes [concat {*}[lmap module $::env(SYNTH_BLACKBOXES) { list -blackbox $module }]]
read_rtl -top $design -include $::env(RTL_INCLUDE) {*}$blackboxes {*}$::env(RTL_FILES)
if {$::env(SYNTH_KEEP_MODULES) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

# A flat level whose cells are named by their unit: every module is kept
# only for its names, logic is optimised across the borders, and the flat
# netlist gives each cell the path of its module
set unit_names [expr {[info exists ::env(SYNTH_UNIT_NAMES)] && $::env(SYNTH_UNIT_NAMES)}]
if {$unit_names} {
    set_keep_hierarchy -all -across
}

# Registers stay as written, with their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# A forwarded clock's check is the skew between two branches of one tree,
# which only clock tree synthesis sets. Against an ideal clock it reads as a
# miss that would slow the whole launching domain, so synthesis leaves it out.
set forwarded [get_clocks -quiet tx_fwd_clk*]
if {[llength $forwarded] > 0} {
    set_false_path -to $forwarded
}

synthesize -effort high -stages $build_dir/stages

# Results
if {$unit_names} {
    write_netlist -flat -paths $build_dir/1_synth.v
} else {
    write_netlist $build_dir/1_synth.v
}
report_results
report_cell_usage > $build_dir/reports/synth_cells.rpt
report_design_area > $build_dir/reports/synth_area.rpt
report_checks -path_count 20 > $build_dir/reports/synth_timing.rpt
