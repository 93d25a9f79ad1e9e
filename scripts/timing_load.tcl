# ----------------------------------------------------------------------------
# timing_load.tcl  Design, corner and parasitics for the timing reports
# ----------------------------------------------------------------------------

proc timing_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc timing_fail {message} {
    puts "FAIL  load: $message"
    puts "TIMING LOAD FAIL"
    exit 1
}

proc timing_need {path} {
    if {![file readable $path]} {
        timing_fail "$path is missing"
    }
    return $path
}

set timing_corner [timing_env TIMING_CORNER slow]
if {$timing_corner ni {slow fast}} {
    timing_fail "corner '$timing_corner' is neither slow nor fast"
}
source [timing_need [timing_env TIMING_SETTINGS]]
set timing_sdc [timing_need [timing_env TIMING_SDC]]

foreach name {MACRO_LEFS MACRO_LIBS_SLOW MACRO_LIBS_FAST} {
    if {![info exists $name]} {
        set $name {}
    }
}

# Blocks read as netlists drop out of the macro views
set block_netlist [timing_env TIMING_BLOCK_NETLIST]
set block_master  [timing_env TIMING_BLOCK_MASTER hau_port]
proc without_block {paths} {
    if {$::block_netlist eq ""} {
        return $paths
    }
    lmap path $paths {
        if {[string match "$::block_master*" [file tail $path]]} { continue }
        set path
    }
}

suppress_message STA 1212
suppress_message ORD 2011

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The router's database, a DEF, or the top's netlist with the partition's
# netlist under each of its instances

set timing_db      [timing_env TIMING_DB]
set timing_def     [timing_env TIMING_DEF]
set timing_netlist [timing_env TIMING_NETLIST]

if {$timing_db ne ""} {
    read_db [timing_need $timing_db]
} else {
    read_lef [timing_need $::env(TECH_LEF)]
    foreach lef [concat $::env(SC_LEF) [without_block $MACRO_LEFS]] {
        read_lef [timing_need $lef]
    }
}

if {$timing_corner eq "fast"} {
    set timing_libs [concat $::env(LIB_FAST) [without_block $MACRO_LIBS_FAST]]
} else {
    set timing_libs [concat $::env(LIB_SLOW) [without_block $MACRO_LIBS_SLOW]]
}
foreach lib $timing_libs {
    read_liberty [timing_need $lib]
}

if {$timing_db ne ""} {
    set timing_source $timing_db
} elseif {$timing_def ne ""} {
    read_def [timing_need $timing_def]
    set timing_source $timing_def
} elseif {$timing_netlist ne ""} {
    read_verilog [timing_need $timing_netlist]
    if {$block_netlist ne ""} {
        read_verilog [timing_need $block_netlist]
    }
    link_design -hier [timing_env TIMING_TOP]
    set timing_source $timing_netlist
} else {
    timing_fail "none of TIMING_DB, TIMING_DEF and TIMING_NETLIST is set"
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The tree is built, so port budgets take the registers' mean clock arrival
set ::clock_tree_built [timing_env TIMING_TREE_BUILT 1]
read_sdc $timing_sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set timing_spef [timing_env TIMING_SPEF]
if {$timing_spef ne ""} {
    read_spef [timing_need $timing_spef]
    foreach instance [timing_env TIMING_BLOCK_INSTANCES] {
        read_spef -path $instance [timing_need [timing_env TIMING_BLOCK_SPEF]]
    }
    set timing_parasitics "extracted"
} elseif {$timing_netlist ne ""} {
    timing_fail "a netlist needs TIMING_SPEF"
} else {
    estimate_parasitics -placement
    set timing_parasitics "estimated from placement"
}

puts "timing: $timing_source at the $timing_corner corner, parasitics $timing_parasitics"
