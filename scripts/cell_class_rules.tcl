# ----------------------------------------------------------------------------
# cell_class_rules.tcl  Classes of cells by master and by name
# ----------------------------------------------------------------------------

# By master first, then by the name that the flow's step gives the cell.
# Timing-driven placement buffers wires under the same names as setup
# repair, so its buffers count as setup repair.
set master_classes {
    "fill and decap" {FILLER* DECAP*}
    taps             {TAPCELL*}
    "clock gates"    {ICG*}
    flops            {DFF* SDF* ASYNC_DFF* DHL* DLL*}
    "tie cells"      {TIEHI* TIELO*}
}
set name_classes {
    "hold repair"       {^hold[0-9]+$}
    "port buffers"      {^input[0-9]+$ ^output[0-9]+$ ^input_[0-9]+$}
    "clock tree"        {^clkbuf_ ^clkload[0-9]+$ ^delaybuf_
                         {^(rx|tx)_(lane_[0-9]+|lane_control|lane_root|fifo_root)_clock[0-9]*$}
                         ^rx_capture_delay[0-9]*$ ^tx_forward_delay[0-9]*$ ^test_clock_delay_ ^test_clock_feed_
                         {_u_macro_(w|r)?(clk_)?clock[0-9]+$}}
    "setup repair"      {^rebuffer[0-9]+$ ^remap[0-9]+$ ^split[0-9]+$ ^clone[0-9]+$}
    "electrical repair" {^load_slew[0-9]+$ ^max_length[0-9]+$ ^max_cap[0-9]+$ ^wire[0-9]+$}
    logic               {^_[0-9]+_ {[.$[]} ^eco__[0-9]+_$}
}
set class_order {logic flops "clock gates" "clock tree" "port buffers" "setup repair" "electrical repair"
                 "hold repair" "tie cells" taps unclassified}

proc leaf_name {inst} {
    set name [string map {\\ ""} [$inst getName]]
    return [lindex [split $name /] end]
}

proc cell_class {inst} {
    set name [$inst getName]
    if {[info exists ::class_of($name)]} {
        return $::class_of($name)
    }
    set master [$inst getMaster]
    set class  ""
    if {[$master isBlock]} {
        set class macros
    } elseif {[$master isFiller]} {
        set class "fill and decap"
    }
    foreach {candidate patterns} $::master_classes {
        foreach pattern $patterns {
            if {$class eq "" && [string match $pattern [$master getName]]} {
                set class $candidate
            }
        }
    }
    set leaf [leaf_name $inst]
    foreach {candidate patterns} $::name_classes {
        foreach pattern $patterns {
            if {$class eq "" && [regexp $pattern $leaf]} {
                set class $candidate
            }
        }
    }
    if {$class eq ""} {
        set class unclassified
    }
    set ::class_of($name) $class
    return $class
}
