# ----------------------------------------------------------------------------
# netlist_cells.tcl  Synthesized cells and area of a netlist's top
# ----------------------------------------------------------------------------

# Instances by module, read from the netlist's text. Each module's own
# cells are then summed down the hierarchy from the design's top.
proc read_netlist {path} {
    set module    ""
    set instances {}
    set keywords  {module input output inout wire assign endmodule}
    set file [open $path r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            set module $name
            dict set instances $module {}
            continue
        }
        if {$module eq ""} {
            continue
        }
        if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type name]
            && [lsearch -exact $keywords $type] < 0} {
            dict lappend instances $module $type
        }
    }
    close $file
    return $instances
}

proc synthesized_cells {instances module} {
    set count 0
    set area  0.0
    set macro_count 0
    foreach type [dict get $instances $module] {
        if {[dict exists $instances $type]} {
            lassign [synthesized_cells $instances $type] sub_count sub_area sub_macros
            incr count $sub_count
            incr macro_count $sub_macros
            set area [expr {$area + $sub_area}]
            continue
        }
        set master [[ord::get_db] findMaster $type]
        if {$master eq "NULL"} {
            fail "cell $type of the netlist is in no LEF"
        }
        if {[$master isBlock]} {
            incr macro_count
            continue
        }
        incr count
        set area [expr {$area + [master_area $master]}]
    }
    list $count $area $macro_count
}
