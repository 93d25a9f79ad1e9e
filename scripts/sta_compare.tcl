# ----------------------------------------------------------------------------
# sta_compare.tcl  Hand-off timing against the flow's constraints
# ----------------------------------------------------------------------------

proc compare_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc compare_fail {message} {
    puts "FAIL  sta_compare: $message"
    puts "STA COMPARE FAIL"
    exit 1
}

proc compare_need {path} {
    if {![file readable $path]} {
        compare_fail "$path is missing"
    }
    return $path
}

set design    [compare_env COMPARE_DESIGN]
set mode      [compare_env COMPARE_MODE]
set corner    [compare_env COMPARE_CORNER]
set tolerance [compare_env COMPARE_TOLERANCE 1.0]
set reference [compare_need [compare_env COMPARE_REFERENCE]]

if {$design eq "" || $mode eq "" || $corner ni {slow fast}} {
    compare_fail "COMPARE_DESIGN, COMPARE_MODE and COMPARE_CORNER (slow or fast) must be set"
}
set role [dict get {slow SS fast FF} $corner]


# ----------------------------------------------------------------------------
# Hand-off files alone
# ----------------------------------------------------------------------------

foreach lib [compare_env COMPARE_LIBS] {
    read_liberty [compare_need $lib]
}
read_verilog [compare_need [compare_env COMPARE_NETLIST]]
link_design $design
read_spef [compare_need [compare_env COMPARE_SPEF]]
read_sdc [compare_need [compare_env COMPARE_SDC]]

source [file join [file dirname [info script]] slack_figures.tcl]
set measured [slack_figures]
set ends     [slack_ends]

# ----------------------------------------------------------------------------
# Flow and sign-off figures, for the table only
# ----------------------------------------------------------------------------

# The router's final timing of this mode and corner and sign-off's figures,
# for the table. The router's timer reads a port delay from a reference
# register's late arrival at a hold check with the common path's credit,
# where this timer takes the early arrival, and sign-off extracts its own
# parasitics, so neither is the bar here.
set flow_setup ""
set flow_hold  ""
set flow_report [compare_need [compare_env COMPARE_FLOW_REPORT]]
foreach line [split [read [set channel [open $flow_report]]] \n] {
    if {[lindex $line 0] eq "${mode}_$corner"} {
        lassign [lrange $line 1 2] flow_setup flow_hold
    }
}
close $channel
if {![string is double -strict $flow_setup] || ![string is double -strict $flow_hold]} {
    compare_fail "$flow_report gives no setup and hold slack of ${mode}_$corner"
}

set signoff_setup ""
set signoff_hold  ""
set signoff_report [compare_env COMPARE_SIGNOFF]
if {$signoff_report ne "" && [file readable $signoff_report]} {
    package require json
    set figures [dict get [json::json2dict [read [set channel [open $signoff_report]]]] figures]
    close $channel
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${role}_ns
        if {[dict exists $figures $key]} {
            set signoff_$check [expr {[dict get $figures $key] * 1000.0}]
        }
    }
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set expected      {}
set expected_ends {}
foreach line [split [read [set channel [open $reference]]] \n] {
    if {[llength $line] == 2} {
        dict set expected {*}$line
    } elseif {[lindex $line 0] eq "end" && [llength $line] == 5} {
        dict set expected_ends [lrange $line 1 3] [lindex $line 4]
    }
}
close $channel
if {![dict size $expected]} {
    compare_fail "$reference holds no slack"
}

proc cell {value} {
    if {$value eq ""} {
        return "-"
    }
    format %.2f $value
}

set failed 0
puts [format "%-8s %-6s %-6s %-20s %9s %9s %11s %9s %9s" level mode corner figure flow_ps signoff_ps reference_ps handoff_ps diff_ps]
foreach name [lsort -unique [concat [dict keys $expected] [dict keys $measured]]] {
    if {![dict exists $expected $name] || ![dict exists $measured $name]} {
        puts "FAIL  sta_compare: $name is found in only one of the two timings"
        incr failed
        continue
    }
    set want [dict get $expected $name]
    set got  [dict get $measured $name]
    set gap  [expr {$got - $want}]
    set flow    [expr {$name eq "setup" ? $flow_setup : ($name eq "hold" ? $flow_hold : "")}]
    set signoff [expr {$name eq "setup" ? $signoff_setup : ($name eq "hold" ? $signoff_hold : "")}]
    puts [format "ROW %-8s %-6s %-6s %-20s %9s %9s %11.2f %9.2f %9.2f" $design $mode $role $name \
              [cell $flow] [cell $signoff] $want $got $gap]
    if {abs($gap) > $tolerance} {
        puts [format "FAIL  sta_compare: %s differs by %.2f ps, more than %.2f ps" $name $gap $tolerance]
        incr failed
    }
}

# Every port path endpoint, so that an offset on a port group that holds no
# worst path is checked too
set largest 0.0
set where   "-"
set apart   0
set alone   0
foreach key [lsort -unique [concat [dict keys $expected_ends] [dict keys $ends]]] {
    if {![dict exists $expected_ends $key] || ![dict exists $ends $key]} {
        if {[incr alone] <= 20} {
            puts "FAIL  sta_compare: endpoint {$key} is found in only one of the two timings"
        }
        continue
    }
    set gap [expr {[dict get $ends $key] - [dict get $expected_ends $key]}]
    if {abs($gap) > abs($largest)} {
        set largest $gap
        set where   $key
    }
    if {abs($gap) > $tolerance} {
        if {[incr apart] <= 20} {
            puts [format "FAIL  sta_compare: endpoint {%s} differs by %.2f ps" $key $gap]
        }
    }
}
if {$alone} {
    puts "FAIL  sta_compare: $alone endpoints are found in only one of the two timings"
    incr failed
}
if {$apart} {
    puts "FAIL  sta_compare: $apart endpoints differ by more than $tolerance ps"
    incr failed
}
puts [format "ENDS %-8s %-6s %-6s %6d endpoints, largest difference %.3f ps at {%s}" \
          $design $mode $role [dict size $expected_ends] $largest $where]
if {![dict size $expected_ends]} {
    puts "FAIL  sta_compare: $reference lists no port path endpoint"
    incr failed
}

if {$failed} {
    puts "STA COMPARE FAIL: $failed failed checks of $design $mode at $role"
    exit 1
}
puts "STA COMPARE PASS: $design $mode at $role within $tolerance ps"
