# ----------------------------------------------------------------------------
# boundary_arrival.tcl  Earliest top arrival at the partitions' inputs
# ----------------------------------------------------------------------------

# Read flat at one corner. The arrival at each top-facing input pin of a
# partition is given against the clock arrival at the partition's own
# reference register, the one that its constraints' budgets count from.

source [file join [file dirname [info script]] timing_load.tcl]

set instances [timing_env TIMING_BLOCK_INSTANCES]
set patterns  [timing_env ARRIVAL_PINS]
set budget    [timing_env ARRIVAL_BUDGET ""]
if {$instances eq "" || $patterns eq ""} {
    timing_fail "boundary arrival needs TIMING_BLOCK_INSTANCES and ARRIVAL_PINS"
}

# Earliest arrival of a pin over both edges, or "" where nothing arrives
proc earliest_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    if {$vertex eq "" || $vertex eq "NULL"} {
        return $best
    }
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$path eq "NULL" || $path eq ""} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || $time < $best} {
            set best $time
        }
    }
    return $best
}

# A partition pin read flat is hierarchical and has no timing node of its
# own. Its driver on the top's side stands for it, which leaves out the
# wire to the pin and so reads the arrival early.
proc driver_arrival {pin} {
    set best ""
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] ne "output"} {
                continue
            }
            set time [earliest_arrival $driver]
            if {$time ne "" && ($best eq "" || $time < $best)} {
                set best $time
            }
        }
    }
    return $best
}

# Clock arrival at the registers of one partition instance, and the one
# nearest their mean as the budgets' reference
proc reference_arrival {instance} {
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match "$instance/*" [get_full_name $pin]]} {
            continue
        }
        set time [earliest_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {[llength $times] == 0} {
        timing_fail "no clock arrives at the registers of $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    set reference [lindex $times 0]
    foreach time $times {
        if {abs($time - $mean) < abs($reference - $mean)} {
            set reference $time
        }
    }
    list $reference [llength $times]
}

sta::find_timing

puts [format "%-10s %-22s %6s %12s %12s  %s" instance group pins clock_ps earliest_ps "earliest pin"]
set overall ""
foreach instance $instances {
    lassign [reference_arrival $instance] reference registers
    foreach pattern $patterns {
        set pins {}
        foreach pin [get_pins -quiet "$instance/$pattern"] {
            if {[get_property $pin direction] eq "input"} {
                lappend pins $pin
            }
        }
        if {[llength $pins] == 0} {
            timing_fail "$instance/$pattern matches no input pin"
        }
        set earliest ""
        set earliest_pin ""
        foreach pin $pins {
            set time [driver_arrival $pin]
            if {$time eq ""} {
                timing_fail "[get_full_name $pin] has no arrival"
            }
            if {$earliest eq "" || $time < $earliest} {
                set earliest $time
                set earliest_pin [get_full_name $pin]
            }
        }
        set relative [expr {$earliest - $reference}]
        if {$overall eq "" || $relative < $overall} {
            set overall $relative
        }
        puts [format "%-10s %-22s %6d %12.1f %12.1f  %s" $instance $pattern [llength $pins] $reference $relative $earliest_pin]
    }
}
puts [format "earliest arrival after the reference clock: %.1f ps at the %s corner" $overall $timing_corner]
if {$budget ne ""} {
    if {$overall < $budget} {
        puts [format "FAIL  boundary_arrival: %.1f ps is under the partition's %s ps minimum input budget" $overall $budget]
        puts "BOUNDARY ARRIVAL FAIL"
        exit 1
    }
    puts [format "PASS  boundary_arrival: %.1f ps meets the partition's %s ps minimum input budget" $overall $budget]
}
puts "BOUNDARY ARRIVAL DONE"
