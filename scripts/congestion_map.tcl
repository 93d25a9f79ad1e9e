# ----------------------------------------------------------------------------
# congestion_map.tcl  Global-route congestion of the top by region
# ----------------------------------------------------------------------------

set design hau
source [file join flow $design settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $MACRO_LEFS] {
    read_lef $lef
}
read_def $::env(CONGESTION_DEF)

set block [ord::get_db_block]

# The open router's global route of the placed cells, on the flow's layers.
# Its map is read for the share of each region's gcells near full, so the
# same script compares two layouts alike.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Regions from the macros
# ----------------------------------------------------------------------------

proc microns {value} {
    ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set tag_x0 1e9
set bank_x0 1e9
set sram_y0 1e9
set sram_y1 0
set partition_y1 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq $PARTITION_MASTER} {
        set partition_y1 [expr {max($partition_y1, [microns [$box yMax]])}]
    } elseif {$master in $SRAM_MASTERS} {
        set sram_y0 [expr {min($sram_y0, [microns [$box yMin]])}]
        set sram_y1 [expr {max($sram_y1, [microns [$box yMax]])}]
        if {[string match *tag* [$inst getName]]} {
            set tag_x0 [expr {min($tag_x0, [microns [$box xMin]])}]
        } else {
            set bank_x0 [expr {min($bank_x0, [microns [$box xMin]])}]
        }
    }
}

set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set regions [list \
    "slot table and tag macros" [list $core_x0 $partition_y1 $bank_x0 $core_y1] \
    "staging band"              [list $core_x0 $partition_y1 $core_x1 $sram_y0] \
    "north band"                [list $core_x0 $sram_y1 $core_x1 $core_y1]]

# ----------------------------------------------------------------------------
# Map, picture and figures
# ----------------------------------------------------------------------------

proc write_map {} {
    gui::set_heatmap Routing rebuild
    gui::dump_heatmap Routing $::env(CONGESTION_CSV)
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    if {[info exists ::env(CONGESTION_PNG)] && $::env(CONGESTION_PNG) ne ""} {
        save_image -width 1600 $::env(CONGESTION_PNG)
    }
}

file delete -force $::env(CONGESTION_CSV)
gui::show write_map false
if {![file exists $::env(CONGESTION_CSV)]} {
    error "no congestion map written to $::env(CONGESTION_CSV)"
}

# Gcells wholly inside a region, macros' footprints included
set handle [open $::env(CONGESTION_CSV)]
gets $handle
set cells [split [string trim [read $handle]] "\n"]
close $handle

puts [format "%-28s %8s %8s %10s %10s" region gcells mean_pct at_90_pct over_100_pct]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set count 0
    set sum   0.0
    set high  0
    set over  0
    foreach line $cells {
        lassign [split $line ,] cx0 cy0 cx1 cy1 value
        if {$cx0 < $x0 || $cx1 > $x1 || $cy0 < $y0 || $cy1 > $y1} {
            continue
        }
        incr count
        set sum [expr {$sum + $value}]
        if {$value >= 90} {
            incr high
        }
        if {$value > 100} {
            incr over
        }
    }
    if {$count == 0} {
        error "region $name holds no gcell"
    }
    puts [format "%-28s %8d %8.1f %10.1f %10.2f" $name $count [expr {$sum / $count}] \
              [expr {100.0 * $high / $count}] [expr {100.0 * $over / $count}]]
}
