# ----------------------------------------------------------------------------
# check_place.tcl  Placed design: constraints, macros and supplies
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage  [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "4_place"}]
set sdc    [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(SDC_FUNC)}]
set logs   [expr {[info exists ::env(CHECK_LOGS)] ? $::env(CHECK_LOGS) : [file join $build_dir logs]}]
set faults 0

proc fault {rule text} {
    puts "FAIL  $rule: $text"
    incr ::faults
}

load_checkpoint $stage slow $sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# A generated clock's own output port and an endpoint reached only under a
# set_max_delay from an asynchronous input are constrained, although
# check_setup lists them. Both are told apart by a finite required time.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

sta::with_output_to_variable listing {
    check_setup -verbose -unconstrained_endpoints
}

set unconstrained 0
foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning*" $name]} {
        continue
    }
    if {[lsearch -exact $clock_ports $name] >= 0} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    set paths [find_timing_paths -to $pins -path_delay max]
    if {[llength $paths] > 0 && abs([get_property [lindex $paths 0] slack]) < 1e6} {
        continue
    }
    fault constrained "unconstrained endpoint $name"
    incr unconstrained
}
puts "CHECK unconstrained endpoints: $unconstrained"

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The stage logs carry the timer's warnings from reading the SDC
set unmatched 0
foreach log [glob -nocomplain [file join $logs *.log]] {
    set stream [open $log]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {STA-[0-9]+.*not found} $line]} {
            fault sdc "[file tail $log]: [string trim $line]"
            incr unmatched
        }
    }
    close $stream
}
puts "CHECK constraints that match nothing: $unmatched"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macros
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros "$name lies outside the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fault macros "$name is off the manufacturing grid"
    }
}
puts "CHECK macros: $macros"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            fault supplies "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr open_supplies
        }
    }
}
puts "CHECK unconnected supply pins: $open_supplies"

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

check_placement -verbose

if {$faults > 0} {
    puts "CHECK_PLACE FAIL $faults"
    exit 1
}
puts "CHECK_PLACE PASS"
