# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a placed level, cells colored by module
# ----------------------------------------------------------------------------

set design $::env(DESIGN)
source [file join flow $design settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists MACRO_LEFS] ? $MACRO_LEFS : {}}]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Picture settings
# ----------------------------------------------------------------------------

set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set picture_title [expr {[info exists ::env(PICTURE_TITLE)] ? $::env(PICTURE_TITLE) : $design}]
set legend_shown  [expr {$picture_width >= 1000}]
set text_size     [expr {min(14, max(9, $picture_width / 80))}]

# Cell colors, in the hexadecimal form that both the viewer and the image
# tool read.
# The largest modules take them in this order; cells outside them take the
# last color. Cells are drawn over the viewer's picture, since the viewer
# has only eight highlight groups and leaves out instances of less than a
# few pixels.
set module_colors {
    #ffff00 #00ffff #00ff00 #ff00ff #ff3030 #ffa500 #ff69b4 #c8a000
    #00c080 #a070ff #ff8070 #c0c0c0 #80ff80 #ffd0a0 #40a0ff #a0ffff
}
set other_color #4060ff

# Pin groups named beside their edge: label and name patterns
set PIN_GROUPS {
    hau_port {
        "RX lanes"                   {rx_*}
        "TX lanes"                   {tx_*}
        "response, link status"      {rsp_* lnk_*}
        "line request, write data"   {lreq_* wdp_*}
    }
    hau {
        "command"                    {eng_cmd_* eng_rsm_*}
        "write data pull"            {eng_wdp_*}
        "read data return"           {eng_rdr_*}
        "registers"                  {reg_*}
        "scan, test"                 {scan_* test_* rst_core_n}
        "port 0"                     {rx_*_0 tx_*_0}
        "port 1"                     {rx_*_1 tx_*_1}
        "port 2"                     {rx_*_2 tx_*_2}
        "port 3"                     {rx_*_3 tx_*_3}
    }
}

# ----------------------------------------------------------------------------
# Cells by module
# ----------------------------------------------------------------------------

# First level of hierarchy, generate indices dropped. Cells that synthesis
# or repair named outside any module fall under the empty name. A unit
# inside another, such as the slot table in the line tracker, keeps a
# colour of its own.
set nested_units {u_line_track.u_table}
set module_cells [dict create]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set name [$inst getName]
    set module {}
    if {[regexp {^([^./]+)[./]} $name -> module]} {
        regsub -all {\\?\[[0-9]+\\?\]} $module {} module
    }
    foreach nested $nested_units {
        if {[string match "$nested.*" [string map {\\ {}} $name]]} {
            set module $nested
        }
    }
    dict lappend module_cells $module $name
}

set modules [lsort -stride 2 -index 1 -integer -decreasing \
                 [concat {*}[dict map {module names} [dict remove $module_cells {}] { llength $names }]]]
set modules [lrange $modules 0 [expr {2 * [llength $module_colors] - 1}]]
set other_cells [concat {*}[dict values [dict remove $module_cells {*}[dict keys $modules]]]]
set legend_title "Cells by module name"
set other_label  "top level and repair"

# With a list of marked cells, such as those an ECO added, only they are
# colored, and every other cell falls in the last group
if {[info exists ::env(PICTURE_MARKED)] && $::env(PICTURE_MARKED) ne ""} {
    set marked [dict create]
    set handle [open $::env(PICTURE_MARKED)]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} {
            dict set marked $name 1
        }
    }
    close $handle
    set marked_cells {}
    set other_cells  {}
    foreach names [dict values $module_cells] {
        foreach name $names {
            if {[dict exists $marked $name]} {
                lappend marked_cells $name
            } else {
                lappend other_cells $name
            }
        }
    }
    set module_cells [dict create $::env(PICTURE_MARKED_LABEL) $marked_cells]
    set modules      [list $::env(PICTURE_MARKED_LABEL) [llength $marked_cells]]
    set legend_title "Cells"
    set other_label  "other cells"
}

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

# Pin groups by edge, from the pins' own shapes
set pin_labels {}
set west_label_length 0
foreach {label patterns} [dict get $PIN_GROUPS $design] {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
                lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
            }
            break
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {$y1 >= $die_y1 - 1.0} {
        set edge north
    } elseif {$y0 <= $die_y0 + 1.0} {
        set edge south
    } elseif {$x0 <= $die_x0 + 1.0} {
        set edge west
        set west_label_length [expr {max($west_label_length, [string length $label])}]
    } else {
        set edge east
    }
    lappend pin_labels $edge [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $label
}

# Margins in pixels, then the scale that fits the die between them. Pin
# markers keep their size in pixels whatever the scale.
set marker_pixels 24
set left_pixels   [expr {$marker_pixels + (0.7 * $west_label_length + 2) * $text_size}]
set right_pixels  [expr {$legend_shown ? 24 * $text_size : 2 * $text_size}]
set top_pixels    [expr {$marker_pixels + 5 * $text_size}]
set bottom_pixels [expr {$marker_pixels + 2 * $text_size}]
set scale [expr {($die_x1 - $die_x0) / double($picture_width - $left_pixels - $right_pixels)}]

set area_x0 [expr {$die_x0 - $left_pixels * $scale}]
set area_x1 [expr {$die_x1 + $right_pixels * $scale}]
set area_y0 [expr {$die_y0 - $bottom_pixels * $scale}]
set area_y1 [expr {$die_y1 + $top_pixels * $scale}]
set line    [expr {1.6 * $text_size * $scale}]
set marker  [expr {$marker_pixels * $scale}]

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

set labels {}
set die_size [format "%.1f x %.1f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
lappend labels $die_x0 [expr {$area_y1 - 0.4 * $line}] "top left" white [expr {$text_size * 3 / 2}] \
    "$picture_title    $die_size"

foreach {edge x y label} $pin_labels {
    switch $edge {
        north { lappend labels $x [expr {$die_y1 + $marker}] "bottom center" white $text_size $label }
        south { lappend labels $x [expr {$die_y0 - $marker}] "top center" white $text_size $label }
        west  { lappend labels [expr {$die_x0 - $marker}] $y "right center" white $text_size $label }
        east  { lappend labels [expr {$die_x1 + $marker}] $y "left center" white $text_size $label }
    }
}

# Macro names at their centres: a word a line where the name is wider than
# the macro, and a letter a line where a word still is
set macro_masters [dict create]
foreach inst $macros {
    set box  [$inst getBBox]
    set x    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [lindex [split [$inst getName] ./] 0]
    regsub {^[ug]_} $name {} name
    regsub {_ram$} $name {} name
    regsub -all {\\?\[([0-9]+)\\?\]} $name { \1} name
    regsub {([a-z])([0-9]+)$} $name {\1 \2} name
    set name [string map {_ { }} $name]
    dict lappend macro_masters [[$inst getMaster] getName] [lindex $name 0]

    set width_pixels  [expr {[ord::dbu_to_microns [$box getDX]] / $scale}]
    set height_pixels [expr {[ord::dbu_to_microns [$box getDY]] / $scale}]
    set lines {}
    foreach candidate [list [list $name] $name [split [string map {{ } {}} $name] {}]] {
        set longest [tcl::mathfunc::max {*}[lmap text $candidate { string length $text }]]
        set size [expr {min($text_size, int(0.8 * $width_pixels / (0.75 * $longest)),
                            int(0.8 * $height_pixels / (1.2 * [llength $candidate])))}]
        if {$size >= 8 || $size >= $text_size} {
            set lines $candidate
            break
        }
    }
    set step [expr {1.2 * $size * $scale}]
    set y [expr {$y + 0.5 * $step * ([llength $lines] - 1)}]
    foreach text $lines {
        lappend labels $x $y center black $size $text
        set y [expr {$y - $step}]
    }
}

# Legend to the right of the die
if {$legend_shown} {
    set x [expr {$die_x1 + 3 * $text_size * $scale}]
    set y $die_y1
    lappend labels $x $y "left center" white $text_size $legend_title
    foreach {module count} $modules color $module_colors {
        if {$module eq ""} {
            break
        }
        set y [expr {$y - $line}]
        lappend labels $x $y "left center" $color $text_size "$module  $count"
    }
    set y [expr {$y - $line}]
    lappend labels $x $y "left center" $other_color $text_size "$other_label  [llength $other_cells]"
    if {[dict size $macro_masters]} {
        set y [expr {$y - 2 * $line}]
        lappend labels $x $y "left center" white $text_size "Macros"
        dict for {master names} $macro_masters {
            set y [expr {$y - $line}]
            lappend labels $x $y "left center" white $text_size \
                "[lindex $names 0]  $master  x[llength $names]"
        }
    }
}

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

# Cells as rectangles in the image tool's drawing language, by color, in
# pixels of the saved picture: other cells first, each at least a pixel
proc cell_drawing {file width height} {
    global modules module_cells module_colors other_cells other_color
    global area_x0 area_y1 scale block
    set handle [open $file w]
    puts $handle "viewbox 0 0 $width $height"
    set groups [list $other_color $other_cells]
    foreach {module count} $modules color $module_colors {
        if {$module eq ""} {
            break
        }
        lappend groups $color [dict get $module_cells $module]
    }
    foreach {color names} $groups {
        puts $handle "fill $color"
        foreach name $names {
            set box [[$block findInst $name] getBBox]
            set x0 [expr {([ord::dbu_to_microns [$box xMin]] - $area_x0) / $scale}]
            set x1 [expr {max($x0 + 1, ([ord::dbu_to_microns [$box xMax]] - $area_x0) / $scale)}]
            set y0 [expr {($area_y1 - [ord::dbu_to_microns [$box yMax]]) / $scale}]
            set y1 [expr {max($y0 + 1, ($area_y1 - [ord::dbu_to_microns [$box yMin]]) / $scale)}]
            puts $handle [format "rectangle %.1f,%.1f %.1f,%.1f" $x0 $y0 $x1 $y1]
        }
    }
    close $handle
}

# The display controls exist only inside the viewer, which runs this proc
# offscreen
proc draw_picture {} {
    global labels area_x0 area_y0 area_x1 area_y1 picture_width

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Labels" visible true

    foreach {x y anchor color size text} $labels {
        add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
    }

    save_image -area [list $area_x0 $area_y0 $area_x1 $area_y1] -width $picture_width $::env(PICTURE_PNG)
}

# The viewer only warns when it can't write the file
file delete -force $::env(PICTURE_PNG)
gui::show draw_picture false
if {![file exists $::env(PICTURE_PNG)]} {
    error "no picture written to $::env(PICTURE_PNG)"
}

# The cells over the viewer's picture, which keeps its frame, macros, pins
# and labels
set drawing [file rootname $::env(PICTURE_PNG)].mvg
lassign [exec magick identify -format {%w %h} $::env(PICTURE_PNG)] width height
cell_drawing $drawing $width $height
exec magick $::env(PICTURE_PNG) ( -background none mvg:$drawing ) -composite $::env(PICTURE_PNG)
