# ----------------------------------------------------------------------------
# hold_table.tcl  Hold repair by cause, from both modes' rows
# ----------------------------------------------------------------------------

if {[llength $argv] != 7} {
    puts stderr "usage: tclsh hold_table.tcl DESIGN SHARE_MAX CHECK DETAIL SOURCE FUNC_ROWS SHIFT_ROWS"
    exit 2
}
lassign $argv design share_max check detail_path source func_rows shift_rows

proc fail {message} {
    puts "FAIL  hold_causes: $message"
    puts "HOLD CAUSES FAIL"
    exit 1
}

# Inputs whose minimum budget is the level's own, and the RX inputs at the top
set budget_ports {
    hau_port {core_rst lreq_* wdp_* scan_in*}
    hau      {eng_* reg_* scan_in*}
}
set rx_ports {rx_data_* rx_valid_* rx_start_*}
if {![dict exists $budget_ports $design]} {
    fail "no input budget list for $design"
}
set modes {func shift}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set buffers {}
set loads   {}
foreach mode $modes path [list $func_rows $shift_rows] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set file [open $path]
    set count 0
    foreach line [split [read $file] \n] {
        if {$line eq ""} {
            continue
        }
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            buffer {
                lassign $fields kind name area master
                dict set buffers $name [list $area $master]
                incr count
            }
            load {
                lassign $fields kind pin load_label source_label hop branch start end end_label slack removed
                dict set loads $pin labels [list $load_label $source_label $hop [split $branch ,]]
                dict set loads $pin $mode [list $start $end $end_label $slack $removed]
            }
            cells {
                lassign $fields kind row_mode standard hold
                if {$row_mode ne $mode} {
                    fail "$path holds the $row_mode mode, not $mode"
                }
                set cells($mode) [list $standard $hold]
            }
            default {
                fail "unread line in $path: $line"
            }
        }
    }
    close $file
    if {![info exists cells($mode)]} {
        fail "$path ends before its cell count"
    }
    if {$count != [lindex $cells($mode) 1]} {
        fail "$path lists $count hold buffers of [lindex $cells($mode) 1]"
    }
}
if {$cells(func) ne $cells(shift)} {
    fail "the two modes read different designs: $cells(func) and $cells(shift)"
}
lassign $cells(func) standard hold_count

# ----------------------------------------------------------------------------
# Cause of each padded path
# ----------------------------------------------------------------------------

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc cause {load_label source_label start end_label} {
    set port [expr {[string match port:* $start] ? [regsub {\[[0-9]+\]$} [string range $start 5 end] ""] : ""}]
    if {$source_label eq "flop QN" && $load_label eq "flop SI"} {
        return "scan hop"
    }
    if {$port ne "" && [matches $port [dict get $::budget_ports $::design]]} {
        return "input budget"
    }
    if {$::design eq "hau" && $port ne "" && [matches $port $::rx_ports] && [string match "hau_port *" $end_label]} {
        return "RX data"
    }
    if {[string match fake* $end_label]} {
        return "SRAM input"
    }
    return other
}

# Each load takes the mode in which it loses most without its buffers. A
# load or buffer that no path explains is listed and fails the report.
set problems   {}
set worst_load {}
dict for {pin entry} $loads {
    lassign [dict get $entry labels] load_label source_label hop branch
    set least ""
    set failing {}
    foreach mode $modes {
        if {![dict exists $entry $mode]} {
            continue
        }
        lassign [dict get $entry $mode] start end end_label slack removed
        if {$slack eq "-"} {
            continue
        }
        set without [expr {$slack - $removed}]
        dict set loads $pin without $mode $without
        if {$without < 0} {
            lappend failing $mode
        }
        if {$least eq "" || $without < $least} {
            set least $without
            set worst_start $start
            set worst_end_label $end_label
        }
    }
    if {$least eq ""} {
        lappend problems "no hold path in either mode through $pin, behind [join $branch {, }]"
        dict unset loads $pin
        continue
    }
    set load_cause [cause $load_label $source_label $worst_start $worst_end_label]
    dict set loads $pin cause $load_cause
    dict set loads $pin least $least
    dict set loads $pin end_label $worst_end_label
    dict set loads $pin failing $failing
    foreach name $branch {
        if {![dict exists $worst_load $name] || $least < [dict get $loads [dict get $worst_load $name] least]} {
            dict set worst_load $name $pin
        }
    }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set causes {"scan hop" "input budget" "RX data" "SRAM input" other}
foreach name $causes {
    set figure($name) [dict create buffers 0 area 0.0 loads 0 func 0 shift 0 either 0 worst ""]
}
dict for {name entry} $buffers {
    if {![dict exists $worst_load $name]} {
        lappend problems "$name pads no timed path"
        continue
    }
    set load_cause [dict get $loads [dict get $worst_load $name] cause]
    dict incr figure($load_cause) buffers
    dict set figure($load_cause) area [expr {[dict get $figure($load_cause) area] + [lindex $entry 0]}]
}
set labels {}
dict for {pin entry} $loads {
    set load_cause [dict get $entry cause]
    dict incr figure($load_cause) loads
    foreach mode [dict get $entry failing] {
        dict incr figure($load_cause) $mode
    }
    if {[llength [dict get $entry failing]] > 0} {
        dict incr figure($load_cause) either
    }
    set worst [dict get $figure($load_cause) worst]
    if {$worst eq "" || [dict get $entry least] < $worst} {
        dict set figure($load_cause) worst [dict get $entry least]
    }
    set source_label [lindex [dict get $entry labels] 1]
    dict incr labels [list $load_cause $source_label [dict get $entry end_label]]
}

puts "hold repair by cause of $design, $source"
puts "FF corner, extracted parasitics, the SDCs' 8 ps uncertainty and 5% OCV, one session per mode"
puts ""
puts "Slack without the buffers is an estimate: the worst hold path through each load of a"
puts "hold buffer tree, less the delays of the hold buffers on it and of the wires that leave"
puts "them. A load fails when that estimate is below 0 ps in a mode."
puts ""
puts [format "%-14s %8s %10s %8s %9s %9s %9s %13s" cause buffers area_um2 loads fail_func fail_shift fail_any worst_ps]
set total [dict create buffers 0 area 0.0 loads 0 func 0 shift 0 either 0]
foreach name $causes {
    set row $figure($name)
    set worst [expr {[dict get $row worst] eq "" ? "-" : [format %.1f [dict get $row worst]]}]
    puts [format "%-14s %8d %10.1f %8d %9d %9d %9d %13s" $name [dict get $row buffers] [dict get $row area] \
              [dict get $row loads] [dict get $row func] [dict get $row shift] [dict get $row either] $worst]
    foreach key {buffers loads func shift either} {
        dict incr total $key [dict get $row $key]
    }
    dict set total area [expr {[dict get $total area] + [dict get $row area]}]
}
puts [format "%-14s %8d %10.1f %8d %9d %9d %9d" total [dict get $total buffers] [dict get $total area] \
          [dict get $total loads] [dict get $total func] [dict get $total shift] [dict get $total either]]

# Loads by source and pin, rows of 1% of the loads or more
puts ""
puts "padded loads by cause, source and endpoint pin"
puts ""
puts [format "%-14s %7s  %-30s %s" cause loads source endpoint]
set loads_count [dict size $loads]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $labels] {
    if {100.0 * $count / $loads_count >= 1.0} {
        lassign $key load_cause source_label end_label
        puts [format "%-14s %7d  %-30s %s" $load_cause $count $source_label $end_label]
    }
}

# Scan hops by wire length, QN pin to SI pin
set bands {0 5 10 20 50 100 1e9}
puts ""
puts "scan hops by wire length, QN pin to SI pin (Manhattan)"
puts ""
puts [format "%-14s %6s %13s %6s %13s" length_um hops meet_alone fail worst_ps]
set hop_count 0
set hop_meet  0
for {set band 0} {$band < [llength $bands] - 1} {incr band} {
    set low  [lindex $bands $band]
    set high [lindex $bands $band+1]
    set count 0
    set meet  0
    set worst ""
    dict for {pin entry} $loads {
        set hop [lindex [dict get $entry labels] 2]
        if {[dict get $entry cause] ne "scan hop" || $hop < $low || $hop >= $high} {
            continue
        }
        incr count
        if {[llength [dict get $entry failing]] == 0} {
            incr meet
        }
        if {$worst eq "" || [dict get $entry least] < $worst} {
            set worst [dict get $entry least]
        }
    }
    incr hop_count $count
    incr hop_meet $meet
    set range [expr {$high > 1e8 ? "$low and more" : "$low to $high"}]
    puts [format "%-14s %6d %13d %6d %13s" $range $count $meet [expr {$count - $meet}] \
              [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
}
puts "$hop_meet of $hop_count padded scan hops meet hold on their own wire"

# ----------------------------------------------------------------------------
# Detail
# ----------------------------------------------------------------------------

set detail [open $detail_path w]
puts $detail "padded loads of $design by cause, $source; slack in ps, without = slack less the buffers' delay"
puts $detail ""
puts $detail [format "%-12s %7s %5s %7s %7s %7s %7s %7s %7s  %-40s %-18s %s" cause wire_um bufs \
                  func_sl func_rm func_wo shift_sl shift_rm shift_wo load "load pin" endpoint]
foreach pin [lsort [dict keys $loads]] {
    set entry [dict get $loads $pin]
    lassign [dict get $entry labels] load_label source_label hop branch
    set figures {}
    set end -
    foreach mode $modes {
        lassign [expr {[dict exists $entry $mode] ? [dict get $entry $mode] : {- - - - -}}] start mode_end end_label slack removed
        if {$slack eq "-"} {
            lappend figures - - -
            continue
        }
        lappend figures $slack $removed [format %.2f [dict get $entry without $mode]]
        set end $mode_end
    }
    puts $detail [format "%-12s %7s %5d %7s %7s %7s %7s %7s %7s  %-40s %-18s %s" [string map {" " _} [dict get $entry cause]] \
                      $hop [llength $branch] {*}$figures $pin $load_label $end]
}
close $detail

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set share [expr {100.0 * $hold_count / max($standard, 1)}]
set detail_line [format "%.1f%% of %d standard cells are hold buffers (%d), at most %s%%" \
                     $share $standard $hold_count $share_max]
puts ""
puts "per load detail: $detail_path"
foreach problem $problems {
    puts "FAIL  hold_causes: $problem"
}
if {!$check} {
    puts "hold_share: $detail_line, not judged (report only)"
} elseif {$share > $share_max} {
    puts "FAIL  hold_share: $detail_line"
} else {
    puts "PASS  hold_share: $detail_line"
}
if {[llength $problems] > 0 || ($check && $share > $share_max)} {
    puts "HOLD CAUSES FAIL"
    exit 1
}
puts [expr {$check ? "HOLD CAUSES PASS" : "HOLD CAUSES REPORT"}]
