# ----------------------------------------------------------------------------
# utilization.tcl  Core utilization of one level, by its own definition
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  utilization: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set def_path [required UTIL_DEF]
source [required UTIL_SETTINGS]
if {![info exists MACRO_LEFS]} {
    set MACRO_LEFS {}
}
set basis [required UTIL_BASIS]

# A placed basis counts the placed cells and taps, a synthesized one the
# netlist's own cells at their LEF size. Macros count at their placed
# outline in both, and fill and decap cells in neither.

# The top's figure is fixed at synthesis, and the outline is snapped to
# 0.432 um columns and 2.16 um row pairs, which moves it by up to 0.6
# points. The partition's placed area moves with placement repair. Its
# routed cell area spread over 80 um2 (1.2 points) in runs 003 to 009,
# and run 009 placed 1.8 points above its target.
switch $basis {
    synthesized { set tolerance 1 }
    placed      { set tolerance 2 }
    default     { fail "basis $basis is neither placed nor synthesized" }
}
if {$basis eq "synthesized"} {
    set netlist_path [required UTIL_NETLIST]
    if {![file readable $netlist_path]} {
        fail "$netlist_path is missing"
    }
}
if {![file readable $def_path]} {
    fail "$def_path is missing"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $MACRO_LEFS] {
    read_lef $lef
}
read_def $def_path

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
    fail "$def_path has no core rows"
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Placed area by kind
# ----------------------------------------------------------------------------

set areas  {cells 0.0 taps 0.0 fill 0.0}
set counts {cells 0 taps 0 fill 0}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [master_area $master]
    if {[$master isBlock]} {
        dict incr macros $name
        dict set macro_area $name $area
        continue
    }
    if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } elseif {$name eq $TAP_CELL_NAME} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas  $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}

# ----------------------------------------------------------------------------
# Synthesized cells
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] netlist_cells.tcl]

if {$basis eq "synthesized"} {
    set instances [read_netlist $netlist_path]
    set top [$block getName]
    if {![dict exists $instances $top]} {
        fail "$netlist_path has no module $top"
    }
    lassign [synthesized_cells $instances $top] synth_count synth_area synth_macros
    set placed_macros 0
    dict for {name count} $macros {
        incr placed_macros $count
    }
    if {$synth_macros != $placed_macros} {
        fail "$netlist_path holds $synth_macros macros, $def_path $placed_macros"
    }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

proc row {label count area {note ""}} {
    if {$note eq ""} {
        set note [format "%6.1f%%" [expr {100.0 * $area / $::core_area}]]
        set ::used [expr {$::used + $area}]
    }
    puts [format "%-28s %9s %12.1f %s" $label $count $area $note]
}

puts [format "%-28s %9s %12s %7s" kind count area_um2 share]
set used 0.0
if {$basis eq "synthesized"} {
    row "synthesized cells" $synth_count $synth_area
} else {
    row "standard cells" [dict get $counts cells] [dict get $areas cells]
    row "tap cells" [dict get $counts taps] [dict get $areas taps]
}
dict for {name count} $macros {
    row $name $count [expr {$count * [dict get $macro_area $name]}]
}
if {$basis eq "synthesized"} {
    row "placed standard cells" [dict get $counts cells] [dict get $areas cells] "  not counted"
    row "tap cells" [dict get $counts taps] [dict get $areas taps] "  not counted"
}
row "fill and decap" [dict get $counts fill] [dict get $areas fill] "  not counted"
puts [format "%-28s %9s %12.1f" core "" $core_area]

set target      $CORE_UTILIZATION
set utilization [expr {100.0 * $used / $core_area}]
set points      [expr {$tolerance == 1 ? "point" : "points"}]
set detail [format "%.1f%% of a %.1f um2 core by %s cells, target %s%% within %s %s" \
                $utilization $core_area $basis $target $tolerance $points]
if {abs($utilization - $target) > $tolerance} {
    fail $detail
}
puts "PASS  utilization: $detail"
puts "UTILIZATION PASS"
