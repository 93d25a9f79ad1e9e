# ----------------------------------------------------------------------------
# hold_causes.tcl  Hold buffers' padded paths in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_load.tcl]

proc fail {message} {
    puts "FAIL  hold_causes: $message"
    puts "HOLD CAUSES FAIL"
    exit 1
}

set mode [timing_env HOLD_MODE]
set rows_path [timing_env HOLD_ROWS]
if {$mode eq "" || $rows_path eq ""} {
    fail "HOLD_MODE and HOLD_ROWS must be set"
}
if {$timing_parasitics ne "extracted"} {
    fail "hold is judged on extracted parasitics, and TIMING_SPEF is not set"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

proc leaf {name} {
    lindex [split $name /] end
}

proc is_hold {cell} {
    regexp {^hold[0-9]+$} [leaf [get_full_name $cell]]
}

# Buffers that the source trace looks through, as the cell classes do
proc is_transparent {cell} {
    expr {[regexp {^(BUF|HB)} [get_property $cell ref_name]]
          && [regexp {^(hold|input|output|input_|rebuffer|split|clone|remap|load_slew|max_length|max_cap|wire)[0-9]+$} \
                  [leaf [get_full_name $cell]]]}
}

proc is_flop {cell} {
    set master [get_property $cell ref_name]
    expr {[string match DFF* $master] || [string match SDF* $master] || [string match ASYNC_DFF* $master]
          || [string match DHL* $master] || [string match DLL* $master]}
}

proc is_macro {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

proc bus {name} {
    regsub {\[[0-9]+\]$} $name ""
}

proc pin_label {pin} {
    if {[get_property $pin is_port]} {
        return "[get_property $pin direction] [bus [get_full_name $pin]]"
    }
    set cell [get_cells -of_objects $pin]
    set name [bus [get_property $pin lib_pin_name]]
    if {[is_macro $cell]} {
        return "[get_property $cell ref_name] $name"
    }
    if {[is_flop $cell]} {
        return "flop $name"
    }
    return logic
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

proc distance {from to} {
    lassign [location $from] x0 y0
    lassign [location $to] x1 y1
    expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}
}

# ----------------------------------------------------------------------------
# Hold buffer trees
# ----------------------------------------------------------------------------

# Each tree starts at a hold buffer whose input is not driven by another
# one. Its loads are the pins past its last hold buffers, each with the
# buffers on its branch.
set hold_cells [lmap cell [get_cells *] { if {![is_hold $cell]} continue; set cell }]
set branch_loads {}
proc walk {cell branch} {
    set branch [concat $branch [list [get_full_name $cell]]]
    foreach load [loads_of [output_pin $cell]] {
        if {![get_property $load is_port] && [is_hold [get_cells -of_objects $load]]} {
            walk [get_cells -of_objects $load] $branch
        } else {
            lappend ::branch_loads [list $load $branch]
        }
    }
}

set rows [open $rows_path.part w]
set heads 0
foreach cell $hold_cells {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    puts $rows [join [list buffer [get_full_name $cell] [format %.4f $area] [$master getName]] \t]
    set driver [driver_of [input_pin $cell]]
    if {$driver ne "" && ![get_property $driver is_port] && [is_hold [get_cells -of_objects $driver]]} {
        continue
    }
    incr heads
    walk $cell {}
}

# Source of a tree, through port and repair buffers ahead of it
proc source_of {cell} {
    set driver [driver_of [input_pin $cell]]
    for {set depth 0} {$driver ne "" && $depth < 1000} {incr depth} {
        if {[get_property $driver is_port]} {
            return $driver
        }
        set previous [get_cells -of_objects $driver]
        if {![is_transparent $previous]} {
            return $driver
        }
        set driver [driver_of [input_pin $previous]]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Worst hold path through each load
# ----------------------------------------------------------------------------

# Without its hold buffers a path loses their cell delays and the wires
# that leave them. The wire into the first buffer stands for the wire that
# would join the driver to the load directly.
proc removed_delay {path} {
    set removed 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $path points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        set name    [get_full_name $pin]
        set cell    [expr {[get_property $pin is_port] ? "" : [get_cells -of_objects $pin]}]
        set through_cell [expr {$cell ne "" && [is_hold $cell] && [get_property $pin direction] eq "output"}]
        set from_hold    [expr {$previous ne "" && ![get_property $previous is_port]
                                && [is_hold [get_cells -of_objects $previous]]
                                && [get_property $previous direction] eq "output"}]
        if {$through_cell || $from_hold} {
            set removed [expr {$removed + $arrival - $previous_arrival}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return $removed
}

set untimed 0
foreach entry $branch_loads {
    lassign $entry load branch
    set source [source_of [get_cells [lindex $branch 0]]]
    set paths [find_timing_paths -through $load -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        set paths [find_timing_paths -to $load -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    set source_label [expr {$source eq "" ? "no driver" : [pin_label $source]}]
    set hop [expr {$source eq "" ? "-" : [format %.2f [distance $source $load]]}]
    set fields [list load [get_full_name $load] [pin_label $load] $source_label $hop [join $branch ,]]
    set path [lindex $paths 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend fields - - - - -
        incr untimed
    } else {
        set start [get_property $path startpoint]
        set start_name [expr {[get_property $start is_port] ? "port:[get_full_name $start]" : [get_full_name $start]}]
        set end [get_property $path endpoint]
        lappend fields $start_name [get_full_name $end] [pin_label $end] \
            [format %.2f [get_property $path slack]] [format %.2f [removed_delay $path]]
    }
    puts $rows [join $fields \t]
}

# Standard cells, as the cell classes count them
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
        continue
    }
    incr standard
}
puts $rows [join [list cells $mode $standard [llength $hold_cells]] \t]
close $rows
file rename -force $rows_path.part $rows_path

puts [format "hold_causes %s: %d hold buffers in %d trees, %d loads, %d untimed in this mode" \
          $mode [llength $hold_cells] $heads [llength $branch_loads] $untimed]
puts "HOLD CAUSES ROWS $mode"
