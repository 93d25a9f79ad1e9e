# ----------------------------------------------------------------------------
# slvt_share.tcl  Share of SLVT cells in a placed design
# ----------------------------------------------------------------------------

set limit  35.0
set blocks {}
set def    ""
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        --limit {
            set limit [lindex $argv [incr i]]
        }
        --block {
            lassign [split [lindex $argv [incr i]] =] master path
            dict set blocks $master $path
        }
        default {
            set def $word
        }
    }
}

proc fail {message} {
    puts "FAIL  slvt: $message"
    puts "SLVT SHARE FAIL"
    exit 1
}

if {$def eq "" || ![string is double -strict $limit]} {
    fail "usage: slvt_share.tcl \[--limit PCT\] \[--block MASTER=DEF\]... DEF"
}

# Physical-only cells carry no function and stay out of the count
set physical {TAPCELL_* FILLER* DECAP*}
set vt_names {R RVT L LVT SL SLVT}

# Components of one DEF: cell counts by Vt, and the other masters by name
proc read_components {path} {
    if {![file readable $path]} {
        fail "$path is missing"
    }
    set file [open $path]
    set in_components 0
    set declared -1
    set counts  {RVT 0 LVT 0 SLVT 0 physical 0}
    set others  {}
    set entries 0
    while {[gets $file line] >= 0} {
        if {!$in_components} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
                set in_components 1
            }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
            continue
        }
        incr entries
        set kind ""
        foreach pattern $::physical {
            if {[string match $pattern $master]} {
                set kind physical
            }
        }
        if {$kind eq "" && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
            set kind [dict get $::vt_names $tag]
        }
        if {$kind eq ""} {
            dict incr others $master
        } else {
            dict incr counts $kind
        }
    }
    close $file
    if {$declared < 0} {
        fail "$path has no COMPONENTS section"
    }
    if {$entries != $declared} {
        fail "$path declares $declared components and lists $entries"
    }
    return [list $counts $others]
}

lassign [read_components $def] counts others

# A block's cells count once for every instance of it, so that the top's
# figure covers its partitions too
set unknown {}
dict for {master instances} $others {
    if {[dict exists $blocks $master]} {
        lassign [read_components [dict get $blocks $master]] block_counts block_others
        foreach kind {RVT LVT SLVT physical} {
            dict incr counts $kind [expr {$instances * [dict get $block_counts $kind]}]
        }
        puts [format "block %-20s %3d instances of %d cells" $master $instances \
                  [expr {[dict get $block_counts RVT] + [dict get $block_counts LVT] + [dict get $block_counts SLVT]}]]
    } else {
        lappend unknown "$master ($instances)"
    }
}

set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    fail "no standard cells in $def"
}

puts [format "%-8s %9s %8s" vt cells share]
foreach kind {LVT RVT SLVT} {
    puts [format "%-8s %9d %7.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / $total}]]
}
puts [format "%-8s %9d" total $total]
puts [format "%-8s %9d   not counted" physical [dict get $counts physical]]
if {[llength $unknown] > 0} {
    puts "macros not counted: [join $unknown {, }]"
}

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit} {
    puts [format "FAIL  slvt: %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
    puts "SLVT SHARE FAIL"
    exit 1
}
puts [format "PASS  slvt: %.1f%% of %d cells, limit %.1f%%" $share $total $limit]
puts "SLVT SHARE PASS"
