# ----------------------------------------------------------------------------
# cell_classes.tcl  Cells and their area by class
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  cell_classes: $message"
    puts "CELL CLASSES FAIL"
    exit 1
}

proc dict_value {dictionary key default} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $default
}

proc env_value {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Input
# ----------------------------------------------------------------------------

set input  [env_value CLASS_INPUT]
set strict [expr {[env_value CLASS_STRICT 0] eq "1"}]
if {$input eq ""} {
    fail "CLASS_INPUT is not set"
}
if {![file readable $input]} {
    fail "$input is missing"
}

set MACRO_LEFS {}
if {[env_value CLASS_SETTINGS] ne ""} {
    source $::env(CLASS_SETTINGS)
}

# The router's database, or a DEF read with the kit's and the level's LEFs
if {[file extension $input] eq ".odb"} {
    set status [catch {read_db $input} message]
} else {
    set status [catch {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $MACRO_LEFS] {
            read_lef $lef
        }
        read_def $input
    } message]
}
if {$status} {
    fail "$input can't be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$input holds no cells"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] cell_class_rules.tcl]

# ----------------------------------------------------------------------------
# Count and area by class
# ----------------------------------------------------------------------------

set counts       {}
set areas        {}
set macro_counts {}
set unclassified {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [cell_class $inst]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr counts $class
    dict set areas $class [expr {[dict_value $areas $class 0.0] + $area}]
    if {$class eq "macros"} {
        dict incr macro_counts [$master getName]
    }
    if {$class eq "unclassified"} {
        lappend unclassified "[$inst getName] [$master getName]"
    }
}

set cell_count 0
set cell_area  0.0
foreach class $class_order {
    set cell_count [expr {$cell_count + [dict_value $counts $class 0]}]
    set cell_area  [expr {$cell_area + [dict_value $areas $class 0.0]}]
}

puts "cell classes of $input"
puts ""
puts [format "%-20s %9s %12s %7s %7s" class cells area_um2 cells% area%]
foreach class $class_order {
    set count [dict_value $counts $class 0]
    set area  [dict_value $areas $class 0.0]
    puts [format "%-20s %9d %12.1f %6.1f%% %6.1f%%" $class $count $area \
              [expr {100.0 * $count / max($cell_count, 1)}] [expr {100.0 * $area / max($cell_area, 1e-9)}]]
}
puts [format "%-20s %9d %12.1f" "standard cells" $cell_count $cell_area]
foreach class {"fill and decap" macros} {
    puts [format "%-20s %9d %12.1f   not in the shares" $class [dict_value $counts $class 0] \
              [dict_value $areas $class 0.0]]
}
dict for {name count} $macro_counts {
    puts [format "  %-18s %9d" $name $count]
}

# ----------------------------------------------------------------------------
# Hold buffers by the pins that they serve
# ----------------------------------------------------------------------------

# Repair and port buffers are looked through, so that a chain of them is
# named by the pin that drives it and the pins that it feeds.
proc transparent {inst} {
    expr {[lsearch -exact {"hold repair" "port buffers" "setup repair" "electrical repair"} [cell_class $inst]] >= 0
          && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc bus_name {name} {
    regsub {\[[0-9]+\]$} [string map {\\ ""} $name] ""
}

proc pin_label {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [bus_name [[$iterm getMTerm] getName]]
    if {[$master isBlock]} {
        return "[$master getName] $pin"
    }
    switch [cell_class $inst] {
        flops         { return "flop $pin" }
        "clock gates" { return "clock gate $pin" }
        default       { return [cell_class $inst] }
    }
}

proc signal_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_loads {net} {
    set key [$net getName]
    if {[info exists ::loads_of($key)]} {
        return $::loads_of($key)
    }
    set ::loads_of($key) {}
    set labels {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend labels "output [bus_name [$bterm getName]]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set next [signal_output $inst]
        if {[transparent $inst] && $next ne "NULL"} {
            lappend labels {*}[net_loads $next]
        } else {
            lappend labels [pin_label $iterm]
        }
    }
    set ::loads_of($key) [lsort -unique $labels]
    return $::loads_of($key)
}

proc net_source {net {depth 0}} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "input [bus_name [$bterm getName]]"
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set previous [signal_input $inst]
        if {[transparent $inst] && $previous ne "NULL" && $depth < 1000} {
            return [net_source $previous [expr {$depth + 1}]]
        }
        return [pin_label $iterm]
    }
    return "no driver"
}

set rows      {}
set row_area  {}
set hold_count 0
foreach inst [$block getInsts] {
    if {[cell_class $inst] ne "hold repair"} {
        continue
    }
    incr hold_count
    set output [signal_output $inst]
    set input  [signal_input $inst]
    set source [expr {$input eq "NULL" ? "no driver" : [net_source $input]}]
    set loads  [expr {$output eq "NULL" ? "no load" : [join [net_loads $output] ", "]}]
    set key    [list $source $loads]
    set master [$inst getMaster]
    dict incr rows $key
    dict set row_area $key [expr {[dict_value $row_area $key 0.0] \
                                  + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

if {$hold_count > 0} {
    # Rows under 1% of the hold buffers are summed in one line
    puts ""
    puts "hold buffers by the pin that drives their chain and the pins that it feeds"
    puts ""
    puts [format "%7s %10s %6s  %-34s %s" buffers area_um2 share source loads]
    set other_count 0
    set other_area  0.0
    set other_rows  0
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $rows] {
        set area [dict get $row_area $key]
        if {100.0 * $count / $hold_count < 1.0} {
            incr other_count $count
            incr other_rows
            set other_area [expr {$other_area + $area}]
            continue
        }
        lassign $key source loads
        puts [format "%7d %10.1f %5.1f%%  %-34s %s" $count $area [expr {100.0 * $count / $hold_count}] $source $loads]
    }
    if {$other_count > 0} {
        puts [format "%7d %10.1f %5.1f%%  %-34s %s" $other_count $other_area \
                  [expr {100.0 * $other_count / $hold_count}] "$other_rows other rows" ""]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach entry [lrange $unclassified 0 19] {
    puts "unclassified: $entry"
}
set detail "[dict_value $counts unclassified 0] of $cell_count standard cells fit no class"
if {$strict && [llength $unclassified] > 0} {
    fail $detail
}
puts "PASS  cell_classes: $detail"
puts "CELL CLASSES PASS"
