# ----------------------------------------------------------------------------
# setup_causes.tcl  Setup repair cells by cause, slack at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_load.tcl]

proc fail {message} {
    puts "FAIL  setup_causes: $message"
    puts "SETUP CAUSES FAIL"
    exit 1
}

set synth_path [timing_env SETUP_SYNTH]
set fanout_min [timing_env SETUP_FANOUT 16]
if {$synth_path eq "" || ![file readable $synth_path]} {
    fail "the synthesized netlist '$synth_path' is missing"
}
if {$timing_parasitics ne "extracted"} {
    fail "setup is judged on extracted parasitics, and TIMING_SPEF is not set"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

proc leaf {name} {
    lindex [split $name /] end
}

proc repair_kind {cell} {
    if {[regexp {^(rebuffer|split|clone|remap)[0-9]+$} [leaf [get_full_name $cell]] all kind]} {
        return $kind
    }
    return ""
}

# Repeaters: buffers and inverters that setup repair put on a wire
proc is_repeater {cell} {
    expr {[repair_kind $cell] in {rebuffer split} && [regexp {^(BUF|INV)} [get_property $cell ref_name]]}
}

# The trace of a net also looks through port and electrical repair buffers
proc is_through {cell} {
    expr {[is_repeater $cell]
          || ([string match BUF* [get_property $cell ref_name]]
              && [regexp {^(input_?|load_slew|max_length|max_cap|wire)[0-9]+$} [leaf [get_full_name $cell]]])}
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

proc cell_area {cell} {
    area [[sta::sta_to_db_inst $cell] getMaster]
}

proc output_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

proc input_pin {cell} {
    lindex [get_pins -of_objects $cell -filter "direction == input"] 0
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return ""
    }
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {$driver eq ""} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    lindex $driver 0
}

proc loads_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        return {}
    }
    concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]
}

proc location {pin} {
    if {[get_property $pin is_port]} {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2
}

proc slack_of {cell} {
    set slack [get_property [output_pin $cell] slack_max]
    expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}
}

# ----------------------------------------------------------------------------
# Original nets of the repeaters
# ----------------------------------------------------------------------------

# The net as synthesis left it: its driver ahead of every repeater and
# port buffer, and the pins past the last repeaters
proc original_driver {cell} {
    set driver [driver_of [input_pin $cell]]
    for {set depth 0} {$driver ne "" && $depth < 1000} {incr depth} {
        if {[get_property $driver is_port]} {
            return $driver
        }
        set cell [get_cells -of_objects $driver]
        if {![is_through $cell]} {
            return $driver
        }
        set driver [driver_of [input_pin $cell]]
    }
    return ""
}

proc original_sinks {pin} {
    set sinks {}
    set repeaters {}
    foreach load [loads_of $pin] {
        if {![get_property $load is_port] && [is_through [get_cells -of_objects $load]]} {
            set cell [get_cells -of_objects $load]
            if {[is_repeater $cell]} {
                lappend repeaters $cell
            }
            lassign [original_sinks [output_pin $cell]] more_sinks more_repeaters
            lappend sinks {*}$more_sinks
            lappend repeaters {*}$more_repeaters
        } else {
            lappend sinks $load
        }
    }
    list $sinks $repeaters
}

proc bus {name} {
    regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $name ""] ""
}

proc anonymous {name} {
    regexp {^(_[0-9]+_|net[0-9]+|(rebuffer|split|clone|remap|hold|input|output|load_slew|max_length|max_cap|wire)[0-9]+.*)$} \
        [leaf $name]
}

# Name of the first port, macro pin or named flop past a few gates
proc pin_name {pin} {
    if {[get_property $pin is_port]} {
        return "[get_property $pin direction] [bus [get_full_name $pin]]"
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        set name [regsub {^u_port[0-9]+$} $name {u_port*}]
        return "[get_property $cell ref_name] [bus $name]/[bus [get_property $pin lib_pin_name]]"
    }
    if {![anonymous $name]} {
        return [bus $name]
    }
    return ""
}

proc named_sink {pins} {
    for {set depth 0} {$depth < 6 && [llength $pins] > 0} {incr depth} {
        set next {}
        foreach pin [lrange $pins 0 199] {
            set name [pin_name $pin]
            if {$name ne ""} {
                return $name
            }
            if {![get_property $pin is_port]} {
                set output [output_pin [get_cells -of_objects $pin]]
                if {$output ne ""} {
                    lappend next {*}[loads_of $output]
                }
            }
        }
        set pins $next
    }
    return ""
}

# Group of an original net: its driver's port, a port or macro pin among
# its sinks, its own name, or the first named pin past its sinks
proc net_group {driver sinks} {
    if {[get_property $driver is_port]} {
        return [pin_name $driver]
    }
    foreach sink $sinks {
        if {[get_property $sink is_port] || [[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]} {
            return [pin_name $sink]
        }
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} {
        return [pin_name $driver]
    }
    set net [get_full_name [get_nets -of_objects $driver]]
    if {![anonymous $net]} {
        return [bus $net]
    }
    set name [named_sink $sinks]
    if {$name ne ""} {
        return "to $name"
    }
    return "unnamed logic"
}

set repeater_net {}
set nets {}
set problems {}
foreach cell [get_cells *] {
    if {![is_repeater $cell] || [dict exists $repeater_net [get_full_name $cell]]} {
        continue
    }
    set driver [original_driver $cell]
    if {$driver eq ""} {
        lappend problems "[get_full_name $cell] has no driver"
        continue
    }
    set key [get_full_name $driver]
    lassign [original_sinks $driver] sinks repeaters
    set xs {}
    set ys {}
    foreach pin [concat [list $driver] $sinks] {
        lassign [location $pin] x y
        lappend xs $x
        lappend ys $y
    }
    set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set kind [expr {[llength $sinks] >= $fanout_min ? "fanout buffering" : "long nets"}]
    dict set nets $key [dict create group [net_group $driver $sinks] kind $kind hpwl $hpwl \
                            fanout [llength $sinks] cells $repeaters]
    foreach repeater $repeaters {
        dict set repeater_net [get_full_name $repeater] $key
    }
}

# ----------------------------------------------------------------------------
# Sizing against the synthesized netlist
# ----------------------------------------------------------------------------

# Cells of each module of the netlist, then their full names from the top
# down, since synthesis keeps some units as modules
set module ""
set contents {}
set file [open $synth_path]
while {[gets $file line] >= 0} {
    if {[regexp {^module\s+([A-Za-z_][A-Za-z0-9_]*)} $line all module]} {
        dict set contents $module {}
    } elseif {[regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $line all master name]
              && $module ne "" && $master ni {module input output inout wire assign}} {
        dict lappend contents $module [list $master [string map {\\ ""} $name]]
    }
}
close $file

set synth_master {}
proc flatten {module prefix} {
    foreach entry [dict get $::contents $module] {
        lassign $entry master name
        if {[dict exists $::contents $master]} {
            flatten $master "$prefix$name/"
        } else {
            dict set ::synth_master "$prefix$name" $master
        }
    }
}
set top_module [$block getName]
if {![dict exists $contents $top_module]} {
    fail "$synth_path holds no module $top_module"
}
flatten $top_module ""
if {[dict size $synth_master] == 0} {
    fail "no cells read from $synth_path"
}

# Function, drive and threshold of a kit cell, as in NAND2x1p5_ASAP7_75t_R
proc cell_parts {master} {
    if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $master all function drive vt]} {
        return [list $function $drive $vt]
    }
    return [list $master "" ""]
}

set sized {}
set swapped 0
set matched 0
set synth_area 0.0
set final_area 0.0
set db [ord::get_db]
dict for {name before} $synth_master {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    incr matched
    set after  [[$inst getMaster] getName]
    if {$before eq $after} {
        continue
    }
    lassign [cell_parts $before] function_before drive_before
    lassign [cell_parts $after] function_after drive_after
    if {$function_before ne $function_after} {
        continue
    }
    if {$drive_before eq $drive_after} {
        incr swapped
        continue
    }
    set master [$db findMaster $before]
    if {$master eq "NULL"} {
        fail "$before of $name is not in the libraries"
    }
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $cell] != 1} {
        fail "sized gate $name is not found by the timer"
    }
    lappend sized $cell
    set synth_area [expr {$synth_area + [area $master]}]
    set final_area [expr {$final_area + [area [$inst getMaster]]}]
}

if {$matched < 0.9 * [dict size $synth_master]} {
    fail "only $matched of [dict size $synth_master] synthesized cells are in the database by name"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc add_cell {group_name cell} {
    dict incr ::groups($group_name) cells
    dict set ::groups($group_name) area [expr {[dict get $::groups($group_name) area] + [cell_area $cell]}]
    set slack [slack_of $cell]
    if {$slack eq ""} {
        dict incr ::groups($group_name) untimed
    } elseif {[dict get $::groups($group_name) worst] eq "" || $slack < [dict get $::groups($group_name) worst]} {
        dict set ::groups($group_name) worst $slack
    }
}

proc new_group {group_name} {
    if {![info exists ::groups($group_name)]} {
        set ::groups($group_name) [dict create cells 0 area 0.0 untimed 0 worst "" nets 0 hpwl_max 0.0 hpwl_sum 0.0 fanout_max 0]
    }
}

# Every setup repair cell lands in exactly one group
set repair_count 0
foreach cell [get_cells *] {
    set kind [repair_kind $cell]
    if {$kind eq ""} {
        continue
    }
    incr repair_count
    set name [get_full_name $cell]
    if {[dict exists $repeater_net $name]} {
        set net [dict get $nets [dict get $repeater_net $name]]
        set group_name [list [dict get $net kind] [dict get $net group]]
    } elseif {[is_repeater $cell]} {
        lappend problems "$name is on no traced net"
        continue
    } else {
        set group_name [list "remapped and cloned gates" "$kind [lindex [cell_parts [get_property $cell ref_name]] 0]"]
    }
    new_group $group_name
    add_cell $group_name $cell
}
dict for {key net} $nets {
    set group_name [list [dict get $net kind] [dict get $net group]]
    dict incr groups($group_name) nets
    dict set groups($group_name) hpwl_max [expr {max([dict get $groups($group_name) hpwl_max], [dict get $net hpwl])}]
    dict set groups($group_name) hpwl_sum [expr {[dict get $groups($group_name) hpwl_sum] + [dict get $net hpwl]}]
    dict set groups($group_name) fanout_max [expr {max([dict get $groups($group_name) fanout_max], [dict get $net fanout])}]
}
foreach cell $sized {
    new_group {"gate sizing" "sized gates"}
    add_cell {"gate sizing" "sized gates"} $cell
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc slack_text {row} {
    set worst [dict get $row worst]
    set text [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
    if {[dict get $row untimed] > 0} {
        append text " ([dict get $row untimed] untimed)"
    }
    return $text
}

set kinds {"long nets" "fanout buffering" "remapped and cloned gates" "gate sizing"}
puts "setup repair by cause, func mode at SS with extracted parasitics ($timing_source)"
puts "slack: the worst setup slack of the paths through each group's cells, in ps"
puts ""
puts [format "%-26s %8s %10s %14s" cause cells area_um2 worst_ps]
foreach kind $kinds {
    set total [dict create cells 0 area 0.0 untimed 0 worst ""]
    foreach group_name [array names groups] {
        if {[lindex $group_name 0] ne $kind} {
            continue
        }
        set row $groups($group_name)
        dict incr total cells [dict get $row cells]
        dict incr total untimed [dict get $row untimed]
        dict set total area [expr {[dict get $total area] + [dict get $row area]}]
        if {[dict get $row worst] ne "" && ([dict get $total worst] eq "" || [dict get $row worst] < [dict get $total worst])} {
            dict set total worst [dict get $row worst]
        }
    }
    set summary($kind) $total
    puts [format "%-26s %8d %10.1f %14s" $kind [dict get $total cells] [dict get $total area] [slack_text $total]]
}
set sized_cells [dict get $summary(gate sizing) cells]
puts ""
puts [format "gate sizing: %d of %d synthesized gates changed drive, %.1f to %.1f um2 (%+.1f um2); %d changed threshold only" \
          $sized_cells $matched $synth_area $final_area [expr {$final_area - $synth_area}] $swapped]
puts "repeaters: buffers and inverters named rebuffer or split; fanout buffering where the net had $fanout_min sinks or more"
puts "net length: half perimeter of the original net's driver and sinks, in um"
puts "group: the net's port or macro pin, its name, or \"to\" the first named pin past its sinks"
puts "untimed: cells on no constrained path in this mode, such as the scan enable tree"

# Groups of each kind, largest first, with those under 1% of the kind summed
foreach kind {"long nets" "fanout buffering" "remapped and cloned gates"} {
    set kind_cells [dict get $summary($kind) cells]
    puts ""
    puts "$kind by group"
    puts ""
    puts [format "%-56s %6s %7s %9s %9s %9s %7s %s" group nets cells area_um2 hpwl_max hpwl_mean fanout worst_ps]
    set rows {}
    foreach group_name [array names groups] {
        if {[lindex $group_name 0] eq $kind} {
            lappend rows [list [lindex $group_name 1] [dict get $groups($group_name) cells]]
        }
    }
    set rest [dict create cells 0 area 0.0 count 0]
    foreach entry [lsort -index 1 -integer -decreasing $rows] {
        lassign $entry label count
        set row $groups([list $kind $label])
        if {100.0 * $count / max($kind_cells, 1) < 1.0} {
            dict incr rest cells $count
            dict incr rest count
            dict set rest area [expr {[dict get $rest area] + [dict get $row area]}]
            continue
        }
        set count_nets [dict get $row nets]
        puts [format "%-56s %6d %7d %9.1f %9s %9s %7s %s" $label $count_nets $count [dict get $row area] \
                  [expr {$count_nets ? [format %.1f [dict get $row hpwl_max]] : "-"}] \
                  [expr {$count_nets ? [format %.1f [expr {[dict get $row hpwl_sum] / $count_nets}]] : "-"}] \
                  [expr {$count_nets ? [dict get $row fanout_max] : "-"}] [slack_text $row]]
    }
    if {[dict get $rest count] > 0} {
        puts [format "%-56s %6s %7d %9.1f" "[dict get $rest count] smaller groups" "" [dict get $rest cells] [dict get $rest area]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set grouped 0
foreach kind {"long nets" "fanout buffering" "remapped and cloned gates"} {
    incr grouped [dict get $summary($kind) cells]
}
if {$grouped != $repair_count} {
    lappend problems "$grouped of $repair_count setup repair cells are in a group"
}
puts ""
foreach problem [lrange $problems 0 19] {
    puts "FAIL  setup_causes: $problem"
}
if {[llength $problems] > 0} {
    puts "SETUP CAUSES FAIL"
    exit 1
}
puts "PASS  setup_causes: $repair_count setup repair cells and $sized_cells sized gates in [array size groups] groups"
puts "SETUP CAUSES PASS"
