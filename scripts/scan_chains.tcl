# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains traced from a netlist for simulation
# ----------------------------------------------------------------------------

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  scan_chains: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set netlist     [required SCAN_NETLIST]
set top         [required SCAN_TOP]
set out_dir     [required SCAN_OUT_DIR]
set test_clocks [optional SCAN_TEST_CLOCKS test_clk]
set held_high   [optional SCAN_HELD_HIGH {test_mode scan_en}]

# Pin names and macro views from the level's settings, or from a test case
source [required SCAN_SETTINGS]
foreach name {SCAN_IN_PIN SCAN_OUT_PIN SCAN_FLOP_PATTERN} {
    if {![info exists $name]} {
        puts "FAIL  scan_chains: settings give no $name"
        exit 1
    }
}
if {![info exists MACRO_LEFS]} {
    set MACRO_LEFS {}
}

# Chains of the hardened blocks, as MASTER=TABLE pairs
set block_chains {}
foreach pair [optional SCAN_BLOCK_CHAINS {}] {
    lassign [split $pair =] master table_path
    if {![file readable $table_path]} {
        puts "FAIL  scan_chains: chain table $table_path of $master is missing"
        exit 1
    }
    set table [open $table_path]
    foreach line [split [read $table] \n] {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain length inversions]} {
            dict set block_chains $master $chain [list $length $inversions]
        }
    }
    close $table
    if {![dict exists $block_chains $master]} {
        puts "FAIL  scan_chains: no chain read from $table_path"
        exit 1
    }
}

foreach path [list $netlist $::env(TECH_LEF)] {
    if {![file readable $path]} {
        puts "FAIL  scan_chains: $path is missing"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

suppress_message ORD 2011
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $MACRO_LEFS] {
    read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc port_bit {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        return [list $base $bit]
    }
    return [list $name ""]
}

# Scan elements that a net reaches through buffers and inverters: a scan
# flop's scan input, a block's scan input or a scan output port. A flop's
# output also feeds its function, so only these loads continue a chain.
proc scan_loads {net {inversions 0} {depth 0}} {
    set loads {}
    if {$net eq "NULL" || $depth > 32} {
        return $loads
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName] "" $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set pin    [[$iterm getMTerm] getName]
        set name   [$master getName]
        if {[string match $::SCAN_FLOP_PATTERN $name] && $pin eq $::SCAN_IN_PIN} {
            lappend loads [list flop $inst $pin $inversions]
        } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
            lappend loads [list block $inst $pin $inversions]
        } elseif {[regexp {^(BUF|HB)} $name]} {
            set loads [concat $loads [scan_loads [output_of $inst] $inversions [expr {$depth + 1}]]]
        } elseif {[regexp {^INV} $name]} {
            set loads [concat $loads [scan_loads [output_of $inst] [expr {$inversions + 1}] [expr {$depth + 1}]]]
        }
    }
    return $loads
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set problems {}
set in_chain {}
set chains   {}
set ports    {}
foreach bterm [$block getBTerms] {
    lassign [port_bit [$bterm getName]] base bit
    if {$base eq "scan_in" && $bit ne ""} {
        lappend ports $bit
    }
}
set ports [lsort -integer $ports]
if {[llength $ports] == 0} {
    puts "FAIL  scan_chains: $top has no scan_in port"
    exit 1
}

foreach chain $ports {
    set net        [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length     0
    set inversions 0
    set first      ""
    set last       ""
    set ended      ""
    set steps      0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                lassign $load kind object pin path_inversions
                expr {$kind eq "port" ? $object : "[$object getName]/$pin"}
            }]
            if {[llength $loads] == 0} {
                lappend problems "chain $chain breaks at net [$net getName] after $length flops"
            } else {
                lappend problems "chain $chain forks at net [$net getName] into $names"
            }
            break
        }
        lassign [lindex $loads 0] kind object pin path_inversions
        incr inversions $path_inversions
        switch $kind {
            port {
                set ended $object
                break
            }
            flop {
                set name [$object getName]
                if {[dict exists $in_chain $name]} {
                    lappend problems "$name is in chains [dict get $in_chain $name] and $chain"
                    break
                }
                dict set in_chain $name $chain
                if {$first eq ""} {
                    set first $name
                }
                set last $name
                incr length
                # The scan flops have only an inverting output
                if {$::SCAN_OUT_PIN eq "QN"} {
                    incr inversions
                }
                set net [[$object findITerm $::SCAN_OUT_PIN] getNet]
            }
            block {
                set master [[$object getMaster] getName]
                regexp {\[(\d+)\]} $pin -> inner
                if {![dict exists $block_chains $master $inner]} {
                    lappend problems "chain $chain enters [$object getName] ($master) at $pin, whose chain is not known"
                    break
                }
                lassign [dict get $block_chains $master $inner] inner_length inner_inversions
                incr length     $inner_length
                incr inversions $inner_inversions
                set last "[$object getName]/scan_out\[$inner\]"
                if {$first eq ""} {
                    set first "[$object getName]/scan_in\[$inner\]"
                }
                set net [[$object findITerm "scan_out\[$inner\]"] getNet]
            }
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at '$ended', not at scan_out\[$chain\]"
    }
    dict set chains $chain [list $length [expr {$inversions % 2}] $first $last]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $SCAN_FLOP_PATTERN [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set left_out [expr {$scan_flops - [dict size $in_chain]}]
if {$left_out > 0} {
    lappend problems "$left_out of $scan_flops scan flops are in no chain"
}

# ----------------------------------------------------------------------------
# Chain table and simulation includes
# ----------------------------------------------------------------------------

file mkdir $out_dir
set table [open [file join $out_dir chains.txt] w]
puts $table [format "%-6s %7s %10s  %-40s %s" chain length inversion first last]
dict for {chain entry} $chains {
    lassign $entry length inversion first last
    puts $table [format "%-6d %7d %10d  %-40s %s" $chain $length $inversion $first $last]
}
close $table

set count [llength $ports]
set lengths    [lmap chain $ports { lindex [dict get $chains $chain] 0 }]
set inversions [lmap chain $ports { lindex [dict get $chains $chain] 1 }]
set include [open [file join $out_dir scan_chains.svh] w]
puts $include "// Written by scripts/scan_chains.tcl from $netlist"
puts $include "localparam int CHAINS = $count;"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERT \[CHAINS\] = '{[join $inversions {, }]};"
close $include

# Every input held low but the test clock, the held-high test inputs and the
# scan inputs. Functional clocks stay low, so a root mux that fails to take
# test_clk leaves its chain still.
set connections {}
set seen {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set base [lindex [port_bit [$bterm getName]] 0]
    if {[dict exists $seen $base]} {
        continue
    }
    dict set seen $base 1
    if {$base eq "scan_in"} {
        lappend connections "    .scan_in (scan_in)"
    } elseif {$base eq "scan_out"} {
        lappend connections "    .scan_out (scan_out)"
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend connections "    .$base ()"
    } elseif {$base in $test_clocks} {
        lappend connections "    .$base (test_clk)"
    } elseif {$base in $held_high} {
        lappend connections "    .$base (1'b1)"
    } else {
        lappend connections "    .$base ('0)"
    }
}
set include [open [file join $out_dir scan_dut.svh] w]
puts $include "// Written by scripts/scan_chains.tcl from $netlist"
puts $include "$top dut ("
puts $include [join [lsort $connections] ",\n"]
puts $include ");"
close $include

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "scan_chains: $count chains of [join $lengths {, }] flops, $scan_flops scan flops in $top"
foreach problem $problems {
    puts "FAIL  scan_chains: $problem"
}
if {[llength $problems] > 0} {
    puts "SCAN CHAINS FAIL: [llength $problems] problems"
    exit 1
}
puts "SCAN CHAINS PASS"
