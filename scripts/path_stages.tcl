# ----------------------------------------------------------------------------
# path_stages.tcl  One endpoint's worst path, stage by stage
# ----------------------------------------------------------------------------

# Usage: STAGES_TO=<pin or port> [STAGES_DELAY=max], sourced in a timed session

proc stages_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stages_fail {message} {
    puts "FAIL  path_stages: $message"
    error "path_stages: $message"
}

set stages_to     [stages_env STAGES_TO]
set stages_from   [stages_env STAGES_FROM]
set stages_scenes [stages_env STAGES_SCENES]
set stages_delay  [stages_env STAGES_DELAY min]
set stages_digits [stages_env STAGES_DIGITS 3]
if {$stages_to eq ""} {
    stages_fail "STAGES_TO must name an endpoint pin or port"
}
if {$stages_delay ni {min max}} {
    stages_fail "STAGES_DELAY is '$stages_delay', neither min nor max"
}

# Worst path to the endpoint
set stages_ends [list -path_delay $stages_delay -to $stages_to]
if {$stages_from ne ""} {
    lappend stages_ends -from $stages_from
}
if {$stages_scenes ne ""} {
    lappend stages_ends -scenes $stages_scenes
}
set stages_end [lindex [find_timing_paths {*}$stages_ends] 0]
if {$stages_end eq ""} {
    stages_fail "no constrained $stages_delay path ends at $stages_to"
}
set stages_start [get_full_name [get_property $stages_end startpoint]]
set stages_command [concat report_checks $stages_ends \
                        [list -format full_clock_expanded -fields {slew cap input_pin} -digits $stages_digits]]
with_output_to_variable stages_text $stages_command

# Report lines into rows
set stages_number {-?[0-9]+\.[0-9]+}
set stages_rows   {}
set stages_side   launch
set stages_body   0
foreach line [split $stages_text \n] {
    if {[string match "-----*" [string trim $line]]} {
        set stages_body 1
        continue
    }
    if {!$stages_body || [string trim $line] eq ""} {
        continue
    }
    if {![regexp "^\\s*((?:$stages_number\\s+)+)(\[v^\]\\s+)?(.*\\S)\\s*$" $line -> numbers edge description]} {
        continue
    }
    set numbers [regexp -all -inline -- $stages_number $numbers]
    set edge    [expr {[string trim $edge] eq "" ? "-" : [string trim $edge]}]
    lassign {- - - -} capacitance transition increment arrival
    switch [llength $numbers] {
        4 { lassign $numbers capacitance transition increment arrival }
        3 { lassign $numbers transition increment arrival }
        2 { lassign $numbers increment arrival }
        1 { lassign $numbers arrival }
    }
    if {$description eq "data arrival time"} {
        set stages_arrival $arrival
        set stages_side capture
        continue
    }
    if {$description eq "data required time"} {
        set stages_required $arrival
        break
    }
    if {[regexp {^(\S+) \((.*)\)$} $description -> pin cell]} {
        set kind pin
    } else {
        lassign [list $description -] pin cell
        set kind term
    }
    lappend stages_rows [list $stages_side $kind $pin $cell $edge $transition $capacitance $increment $arrival]
}
if {![info exists stages_arrival] || ![info exists stages_required]} {
    stages_fail "the report of $stages_to holds no arrival and required time"
}
regexp "($stages_number)\\s+slack" $stages_text -> stages_slack

# Launch clock ends before a port's input delay, or at the clock pin of
# the launching instance, which the report prints before its output pin
set stages_launch_end -1
set index 0
foreach row $stages_rows {
    lassign $row side kind pin
    if {$side ne "launch"} {
        break
    }
    if {$kind eq "term" && $pin eq "input external delay"} {
        set stages_launch_end [expr {$index - 1}]
        break
    }
    if {$kind eq "pin" && $pin eq $stages_start} {
        set stages_launch_end $index
        set previous [lindex $stages_rows $index-1]
        if {[lindex $previous 1] eq "pin" && [file dirname [lindex $previous 2]] eq [file dirname $pin]} {
            incr stages_launch_end -1
        }
        break
    }
    incr index
}

# Rows by section
set index 0
set stages_table {}
foreach row $stages_rows {
    lassign $row side kind pin cell edge transition capacitance increment arrival
    if {$kind eq "term" && ![regexp {^clock (\S+ \((rise|fall) edge\)|source latency|network delay)} $pin]} {
        set section terms
    } elseif {$side eq "capture"} {
        set section capture
    } elseif {$index <= $stages_launch_end} {
        set section launch
    } else {
        set section data
    }
    lappend stages_table [list $section $pin $cell $edge $transition $capacitance $increment $arrival]
    incr index
}

# Aligned rows
set stages_width 12
foreach row $stages_table {
    set stages_width [expr {max($stages_width, [string length [lindex $row 1]])}]
}
set stages_format "%-8s %-${stages_width}s %-24s %-4s %10s %10s %10s %10s"
puts "path $stages_delay from $stages_start to $stages_to"
puts [format $stages_format section pin cell edge transition load increment arrival]
foreach row $stages_table {
    puts [format $stages_format {*}$row]
}

# Arrival, required time and slack
puts [format "%-8s %-${stages_width}s %10s" total "data arrival time" $stages_arrival]
puts [format "%-8s %-${stages_width}s %10s" total "data required time" $stages_required]
puts [format "%-8s %-${stages_width}s %10s" total slack $stages_slack]

# Derates and pessimism removal that the session holds
puts [format "%-8s %s" setting "clock reconvergence pessimism removal [sta::crpr_enabled]"]
set stages_sdc [file tempfile stages_sdc_path .sdc]
close $stages_sdc
write_sdc -no_timestamp $stages_sdc_path
set stages_sdc [open $stages_sdc_path]
foreach line [split [read $stages_sdc] \n] {
    if {[string match "set_timing_derate*" $line]} {
        puts [format "%-8s %s" derate $line]
    }
}
close $stages_sdc
file delete $stages_sdc_path
