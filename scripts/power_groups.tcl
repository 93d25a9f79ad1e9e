# ----------------------------------------------------------------------------
# power_groups.tcl  Workload power of one level by group of cells
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL  power_groups: $message"
    puts "POWER GROUPS FAIL"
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

proc required_file {name} {
    set path [env_value $name]
    if {$path eq ""} {
        fail "$name is not set"
    }
    if {![file readable $path]} {
        fail "$path is missing"
    }
    return $path
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# A figure of a sign-off report, from its flat figures table
proc report_figure {path name} {
    set pattern [string map [list NAME $name] {"figures":\s*\{[^{}]*"NAME":\s*([-+0-9.eE]+)}]
    if {![regexp $pattern [read_file $path] -> value] || ![string is double -strict $value]} {
        fail "$path gives no figure $name"
    }
    return $value
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set input      [required_file POWER_INPUT]
set table_path [required_file POWER_TABLE]
set report     [required_file POWER_REPORT]
set limits     [required_file POWER_LIMITS]
set tolerance  [env_value POWER_TOLERANCE 0.5]
set own_max    [env_value POWER_OWN_MAX]
set partition_masters [env_value POWER_PARTITIONS]

set MACRO_LEFS {}
if {[env_value POWER_SETTINGS] ne ""} {
    source $::env(POWER_SETTINGS)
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

source [file join [file dirname [info script]] cell_class_rules.tcl]

# ----------------------------------------------------------------------------
# Groups of the cell classes
# ----------------------------------------------------------------------------

set group_of_class {
    "clock tree"        "clock network"
    "clock gates"       "clock network"
    flops               registers
    logic               logic
    "tie cells"         logic
    "hold repair"       "repair buffers"
    "setup repair"      "repair buffers"
    "electrical repair" "repair buffers"
    "port buffers"      "port buffers"
    taps                "taps, fill and decap"
    "fill and decap"    "taps, fill and decap"
}
set group_order {"clock network" registers logic "repair buffers" "port buffers" "taps, fill and decap" SRAMs partitions}
set split_groups {"clock network" "repair buffers"}

set group_of {}
set class_of_instance {}
set master_of {}
foreach inst [$block getInsts] {
    set name   [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    set class  [cell_class $inst]
    if {$class eq "macros"} {
        set group [expr {[lsearch -exact $partition_masters $master] >= 0 ? "partitions" : "SRAMs"}]
        set class $master
    } elseif {[dict exists $group_of_class $class]} {
        set group [dict get $group_of_class $class]
    } else {
        fail "$name ($master) fits no class"
    }
    dict set group_of $name $group
    dict set class_of_instance $name $class
    dict set master_of $name $master
}

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

set handle [open $table_path]
set header [gets $handle]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "$table_path: unparsed header $header"
}
set sums  {}
set cells {}
set seen  {}
set line_number 1
while {[gets $handle line] >= 0} {
    incr line_number
    if {$line == ""} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail "$table_path:$line_number: unparsed line $line"
    }
    lassign $fields name master internal switching leakage total
    foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} {
            fail "$table_path:$line_number: unparsed figure $value"
        }
    }
    if {![dict exists $group_of $name]} {
        fail "$table_path:$line_number: $name is not in $input"
    }
    if {[dict get $master_of $name] ne $master} {
        fail "$table_path:$line_number: $name is $master here and [dict get $master_of $name] in $input"
    }
    if {[dict exists $seen $name]} {
        fail "$table_path:$line_number: $name is listed twice"
    }
    dict set seen $name 1
    foreach key [list [dict get $group_of $name] "[dict get $group_of $name]/[dict get $class_of_instance $name]"] {
        dict incr cells $key
        set figures [dict_value $sums $key {0.0 0.0 0.0 0.0}]
        dict set sums $key [lmap sum $figures value [list $internal $switching $leakage $total] {
            expr {$sum + 1000.0 * $value}
        }]
    }
}
close $handle
if {[dict size $seen] != [dict size $group_of]} {
    set absent {}
    foreach name [dict keys $group_of] {
        if {![dict exists $seen $name]} {
            lappend absent $name
        }
    }
    fail "[llength $absent] instances of $input are not in $table_path, such as [lrange $absent 0 4]"
}

# ----------------------------------------------------------------------------
# Figures that the sign-off adds to the table
# ----------------------------------------------------------------------------

# Each partition instance counts with its own level's sign-off figures
set partition_report ""
set partition_count [dict_value $cells partitions 0]
if {$partition_count > 0} {
    set partition_report [required_file POWER_PARTITION_REPORT]
    set partition_figures [lmap name {internal_power_mw switching_power_mw leakage_power_mw power_mw} {
        expr {$partition_count * [report_figure $partition_report $name]}
    }]
    foreach key [list partitions "partitions/added"] {
        set figures [dict_value $sums $key {0.0 0.0 0.0 0.0}]
        dict set sums $key [lmap sum $figures value $partition_figures { expr {$sum + $value} }]
    }
}

# Each SRAM adds the limits' figure for its IR analysis, in full to the total
set section ""
set macro_mw {}
foreach line [split [read_file $limits] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^\s*macro_mw\.([A-Za-z0-9_]+)\s*=\s*([0-9.eE+-]+)\s*$} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
set sram_added 0.0
dict for {name group} $group_of {
    if {$group eq "SRAMs"} {
        set master [dict get $master_of $name]
        if {![dict exists $macro_mw $master]} {
            fail "$limits gives no power.macro_mw for $master"
        }
        set sram_added [expr {$sram_added + [dict get $macro_mw $master]}]
    }
}
if {[dict_value $cells SRAMs 0] > 0} {
    foreach key {SRAMs "SRAMs/added"} {
        set figures [dict_value $sums $key {0.0 0.0 0.0 0.0}]
        dict set sums $key [lreplace $figures 3 3 [expr {[lindex $figures 3] + $sram_added}]]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set run_text "the run of its report"
regexp {"text":\s*"([0-9.]+ mW on the run [^"]*)"} [read_file $report] -> run_text
set signoff_mw [report_figure $report power_mw]

puts "power by group of [$block getName]"
puts ""
puts "Figures are the sign-off command's power check on its workload, $run_text."
puts "instances  $table_path"
puts "classes    $input, by scripts/cell_class_rules.tcl"
puts "sign-off   $report"
if {$partition_count > 0} {
    puts "partitions $partition_report, power_mw of each instance's own level"
}
if {[dict_value $cells SRAMs 0] > 0} {
    puts "SRAMs      Liberty power in the table, and power.macro_mw of $limits added per SRAM"
}
puts ""
puts [format "%-28s %7s %11s %12s %11s %10s %7s" group cells internal_mw switching_mw leakage_mw total_mw share%]

set totals {0.0 0.0 0.0 0.0}
foreach group $group_order {
    if {[dict exists $sums $group]} {
        set totals [lmap sum $totals value [dict get $sums $group] { expr {$sum + $value} }]
    }
}
set total [lindex $totals 3]

proc row {label count figures total} {
    lassign $figures internal switching leakage sum
    puts [format "%-28s %7s %11.3f %12.3f %11.3f %10.3f %6.1f%%" $label $count $internal $switching $leakage \
              $sum [expr {100.0 * $sum / max($total, 1e-12)}]]
}

foreach group $group_order {
    if {![dict exists $sums $group]} {
        continue
    }
    row $group [dict get $cells $group] [dict get $sums $group] $total
    if {[lsearch -exact $split_groups $group] >= 0 || $group in {SRAMs partitions}} {
        set keys [lsort [dict keys $sums "$group/*"]]
        if {[set added [lsearch -exact $keys "$group/added"]] >= 0} {
            set keys [concat [lreplace $keys $added $added] [list "$group/added"]]
        }
        foreach key $keys {
            set label [lindex [split $key /] 1]
            if {$label eq "added"} {
                set label [expr {$group eq "SRAMs" ? "IR figure, macro_mw" : "own levels' power_mw"}]
                set count ""
            } else {
                set count [dict get $cells $key]
                if {$group eq "partitions"} {
                    set label "$label in the table"
                }
            }
            row "  $label" $count [dict get $sums $key] $total
        }
    }
}
row total [dict size $group_of] $totals $total

set own [expr {$total - [lindex [dict_value $sums partitions {0 0 0 0}] 3] \
                      - [lindex [dict_value $sums SRAMs {0 0 0 0}] 3]}]
puts ""
puts [format "%-28s %10.3f mW" "sign-off power_mw" $signoff_mw]
puts [format "%-28s %10.3f mW" "own power" $own]
puts "own power is the total less the partitions and the SRAMs"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
set status 0
set difference [expr {100.0 * abs($total - $signoff_mw) / max($signoff_mw, 1e-12)}]
set detail [format "groups add to %.3f mW, sign-off power_mw %.3f mW, %.2f%% apart (at most %s%%)" \
                $total $signoff_mw $difference $tolerance]
if {$difference > $tolerance} {
    puts "FAIL  power_sum: $detail"
    set status 1
} else {
    puts "PASS  power_sum: $detail"
}
if {$own_max ne ""} {
    set detail [format "own power %.3f mW (at most %s mW)" $own $own_max]
    if {$own > $own_max} {
        puts "FAIL  own_power: $detail"
        set status 1
    } else {
        puts "PASS  own_power: $detail"
    }
} else {
    puts [format "own_power: %.3f mW, no bound at this level" $own]
}
puts [expr {$status ? "POWER GROUPS FAIL" : "POWER GROUPS PASS"}]
exit $status
