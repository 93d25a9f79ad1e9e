# ----------------------------------------------------------------------------
# lane_table.tcl  Hand-off table of RX slack and TX spread
# ----------------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh lane_table.tcl SLOW_ROWS FAST_ROWS"
    exit 2
}

set table {}
set keys  {}
foreach path $argv expected {slow fast} {
    if {![file readable $path]} {
        puts stderr "lane_table: $path is missing"
        exit 1
    }
    set file [open $path]
    set count 0
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 6} {
            puts stderr "lane_table: unread line in $path: $line"
            exit 1
        }
        lassign $line corner port group setup hold spread
        if {$corner ne $expected} {
            puts stderr "lane_table: $path holds the $corner corner, not $expected"
            exit 1
        }
        dict set table [list $port $group] $corner [list $setup $hold $spread]
        dict set keys [list $port $group] 1
        incr count
    }
    close $file
    if {$count == 0} {
        puts stderr "lane_table: no rows in $path"
        exit 1
    }
}

puts "RX capture slack and TX pin spread by port and lane group (ps)"
puts "Lane group g holds bits 8g to 8g+7 and ctl holds valid and start."
puts ""
puts [format "%-4s %-5s %10s %10s %10s %10s %10s %10s" port group setup_ss hold_ss setup_ff hold_ff spread_ss spread_ff]
foreach key [dict keys $keys] {
    lassign $key port group
    foreach corner {slow fast} {
        if {[dict exists $table $key $corner]} {
            lassign [dict get $table $key $corner] setup_of($corner) hold_of($corner) spread_of($corner)
        } else {
            puts stderr "lane_table: port $port group $group has no $corner row"
            exit 1
        }
    }
    puts [format "%-4s %-5s %10s %10s %10s %10s %10s %10s" $port $group \
              $setup_of(slow) $hold_of(slow) $setup_of(fast) $hold_of(fast) $spread_of(slow) $spread_of(fast)]
}
