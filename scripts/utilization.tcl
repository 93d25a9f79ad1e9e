# ----------------------------------------------------------------------------
# utilization.tcl  Core utilization of a placed design, by kind of cell
# ----------------------------------------------------------------------------

# Standard cells, taps, SRAMs and partitions count at their placed outline.
# Fill and decap cells do not.

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  utilization: $name is not set"
        puts "UTILIZATION FAIL"
        exit 1
    }
    return $::env($name)
}

set def_path [required UTIL_DEF]
source [required UTIL_SETTINGS]
if {![info exists MACRO_LEFS]} {
    set MACRO_LEFS {}
}
if {![file readable $def_path]} {
    puts "FAIL  utilization: $def_path is missing"
    puts "UTILIZATION FAIL"
    exit 1
}

set target    [expr {[info exists ::env(UTIL_TARGET)] && $::env(UTIL_TARGET) ne "" ? $::env(UTIL_TARGET) : $CORE_UTILIZATION}]
set tolerance [expr {[info exists ::env(UTIL_TOLERANCE)] && $::env(UTIL_TOLERANCE) ne "" ? $::env(UTIL_TOLERANCE) : 5}]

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
    puts "FAIL  utilization: $def_path has no core rows"
    puts "UTILIZATION FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Area by kind
# ----------------------------------------------------------------------------

set areas  {cells 0.0 taps 0.0 fill 0.0}
set counts {cells 0 taps 0 fill 0}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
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

puts [format "%-28s %9s %12s %7s" kind count area_um2 share]
set used 0.0
foreach kind {cells taps} label {"standard cells" "tap cells"} {
    set area [dict get $areas $kind]
    set used [expr {$used + $area}]
    puts [format "%-28s %9d %12.1f %6.1f%%" $label [dict get $counts $kind] $area [expr {100.0 * $area / $core_area}]]
}
dict for {name count} $macros {
    set area [expr {$count * [dict get $macro_area $name]}]
    set used [expr {$used + $area}]
    puts [format "%-28s %9d %12.1f %6.1f%%" $name $count $area [expr {100.0 * $area / $core_area}]]
}
puts [format "%-28s %9d %12.1f   not counted" "fill and decap" [dict get $counts fill] [dict get $areas fill]]
puts [format "%-28s %9s %12.1f" core "" $core_area]

set utilization [expr {100.0 * $used / $core_area}]
set detail [format "%.1f%% of a %.1f um2 core, target %s%% within %s points" $utilization $core_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL  utilization: $detail"
    puts "UTILIZATION FAIL"
    exit 1
}
puts "PASS  utilization: $detail"
puts "UTILIZATION PASS"
