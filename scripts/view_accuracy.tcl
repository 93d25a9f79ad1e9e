# ----------------------------------------------------------------------------
# view_accuracy.tcl  Boundary slacks of the partitions, view or flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] timing_load.tcl]

set side      [timing_env VIEW_SIDE]
set mode      [timing_env VIEW_MODE]
set rows_file [timing_env VIEW_ROWS]
set instances [timing_env VIEW_INSTANCES]
set clocks    {clk_core test_clk rx_clk tx_clk tx_fwd_clk}

if {$side ni {view flat} || $mode eq "" || $rows_file eq "" || $instances eq ""} {
    timing_fail "VIEW_SIDE (view or flat), VIEW_MODE, VIEW_ROWS and VIEW_INSTANCES must be set"
}

# ----------------------------------------------------------------------------
# Partition instances as the side reads them
# ----------------------------------------------------------------------------

# The view side must see each partition as one cell of its Liberty view, the
# flat side as the partition's own cells
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} {
        timing_fail "no instance $instance"
    }
    set inside [llength [get_cells -quiet "$instance/*"]]
    if {$side eq "view" && $inside > 0} {
        timing_fail "$instance holds $inside cells; the view side must read it as a macro"
    }
    if {$side eq "flat" && $inside == 0} {
        timing_fail "$instance holds no cells; its netlist was not linked"
    }
}

# ----------------------------------------------------------------------------
# Worst path across each boundary
# ----------------------------------------------------------------------------

# A path into a partition ends at the view's pin, where its Liberty checks
# stand, but passes through the hierarchical pin when read flat
proc boundary_pins {instance direction} {
    set pins {}
    foreach pin [get_pins "$instance/*"] {
        set name [get_name $pin]
        regsub {\[[0-9]+\]$} $name "" port
        if {$port in $::clocks} {
            continue
        }
        if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

# A scan flop whose SE is held at 1 takes SI, not D: its D checks come
# only from the Liberty's unconditional arcs and are listed apart
proc scan_held_data {pin} {
    if {[get_name $pin] ne "D"} {
        return 0
    }
    set enable [get_pins -quiet "[get_full_name [get_property $pin instance]]/SE"]
    if {$enable eq ""} {
        return 0
    }
    expr {[sta::pin_sim_logic_value $enable] eq "1"}
}

set rows [open $rows_file w]
set found 0
foreach instance $instances {
    foreach direction {into out} pin_direction {input output} {
        set pins [boundary_pins $instance $pin_direction]
        if {[llength $pins] == 0} {
            timing_fail "$instance has no $pin_direction pins besides clocks"
        }
        if {$direction eq "into" && $side eq "view"} {
            set where [list -to $pins]
        } else {
            set where [list -through $pins]
        }
        foreach check {setup hold} path_delay {max min} {
            set paths [find_timing_paths -path_delay $path_delay {*}$where -group_path_count 2000 \
                           -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                puts "no $check path $direction $instance"
                continue
            }
            set kept    ""
            set skipped ""
            foreach path $paths {
                if {[scan_held_data [get_property $path endpoint]]} {
                    if {$skipped eq ""} {
                        set skipped $path
                    }
                    continue
                }
                set kept $path
                break
            }
            foreach kind {ROW SKIP} path [list $kept $skipped] {
                if {$path eq ""} {
                    continue
                }
                set slack [get_property $path slack]
                if {![string is double -strict $slack]} {
                    timing_fail "$check slack $direction $instance is '$slack'"
                }
                set start [string map {\\ ""} [get_full_name [get_property $path startpoint]]]
                set end   [string map {\\ ""} [get_full_name [get_property $path endpoint]]]
                set line  [format "%-4s %-6s %-5s %-5s %-8s %-5s %-5s %9.2f %s %s" $kind \
                               $mode $timing_corner $side $instance $direction $check $slack $start $end]
                puts $line
                puts $rows $line
                incr found
            }
            if {$kept eq ""} {
                timing_fail "every $check path $direction $instance ends on a held data pin"
            }
        }
    }
}
close $rows

if {$found == 0} {
    timing_fail "no boundary path was found"
}
puts "VIEW ACCURACY ROWS $found"
