# ----------------------------------------------------------------------------
# view_table.tcl  Partition views against flat timing, boundary table
# ----------------------------------------------------------------------------

# Usage: tclsh view_table.tcl BOUND_PS ROWS_FILE...
# Each ROWS_FILE holds the ROW and SKIP lines of one session. A view may
# read at most BOUND_PS more slack than the flat read of the same boundary.

proc table_fail {message} {
    puts "FAIL  view_table: $message"
    set ::failed 1
}

set failed 0
set bound  [lindex $argv 0]
set files  [lrange $argv 1 end]
if {![string is double -strict $bound] || [llength $files] == 0} {
    puts "FAIL  view_table: usage: view_table.tcl BOUND_PS ROWS_FILE..."
    puts "VIEW TABLE FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Rows of every session
# ----------------------------------------------------------------------------

set keys {}
foreach file $files {
    if {![file readable $file]} {
        table_fail "$file is missing"
        continue
    }
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 10 || [lindex $line 0] ni {ROW SKIP}
            || ![string is double -strict [lindex $line 7]]} {
            table_fail "$file: unread line '$line'"
            continue
        }
        lassign $line kind mode corner side instance direction check slack start end
        set key [list $kind $mode $corner $instance $direction $check]
        if {$kind eq "ROW" && $key ni $keys} {
            lappend keys $key
        }
        set value($key,$side) [list $slack $start $end]
        incr count
    }
    close $channel
    if {$count == 0} {
        table_fail "$file holds no row"
    }
}

# ----------------------------------------------------------------------------
# Worst boundary slack of each side, by mode, corner, direction and check
# ----------------------------------------------------------------------------

puts [format "%-6s %-6s %-5s %-6s %10s %10s %8s  %-8s %s" \
          mode corner into check view_ps flat_ps diff_ps instance "flat endpoint"]
set groups {}
foreach key [lsort $keys] {
    lassign $key kind mode corner instance direction check
    foreach side {view flat} {
        if {![info exists value($key,$side)]} {
            table_fail "$mode $corner $instance $direction $check has no $side row"
        }
    }
    if {![info exists value($key,view)] || ![info exists value($key,flat)]} {
        continue
    }
    set view [lindex $value($key,view) 0]
    set flat [lindex $value($key,flat) 0]
    set difference [expr {$view - $flat}]
    if {$difference > $bound} {
        table_fail [format "%s %s %s %s %s: the view reads %.2f ps, flat %.2f ps, %.2f ps optimistic (bound %.2f)" \
                        $mode $corner $instance $direction $check $view $flat $difference $bound]
    }
    set group [list $mode $corner $direction $check]
    foreach side {view flat} figure [list $view $flat] {
        if {![info exists worst($group,$side)] || $figure < [lindex $worst($group,$side) 0]} {
            set worst($group,$side) [list $figure $instance [lindex $value($key,$side) 2]]
        }
    }
    if {![info exists largest($group)] || $difference > $largest($group)} {
        set largest($group) $difference
    }
    if {$group ni $groups} {
        lappend groups $group
    }
}

foreach group $groups {
    lassign $group mode corner direction check
    lassign $worst($group,view) view view_instance
    lassign $worst($group,flat) flat flat_instance flat_end
    set label [dict get {slow SS fast FF} $corner]
    puts [format "%-6s %-6s %-5s %-6s %10.2f %10.2f %8.2f  %-8s %s" \
              $mode $label $direction $check $view $flat $largest($group) $flat_instance $flat_end]
}

# ----------------------------------------------------------------------------
# Ends left out of the comparison
# ----------------------------------------------------------------------------

puts ""
puts "Data pins of scan flops whose SE is held at 1, not judged"
foreach name [lsort -dictionary [array names value]] {
    lassign [split $name ,] key side
    if {[lindex $key 0] ne "SKIP"} {
        continue
    }
    lassign $key kind mode corner instance direction check
    lassign $value($name) slack start end
    puts [format "  %-6s %-6s %-5s %-8s %-5s %-6s %9.2f  %s -> %s" \
              $mode [dict get {slow SS fast FF} $corner] $side $instance $direction $check $slack $start $end]
}

puts ""
if {$failed} {
    puts "VIEW TABLE FAIL"
    exit 1
}
puts "VIEW TABLE PASS: [llength $keys] boundaries, no view more than $bound ps optimistic"
