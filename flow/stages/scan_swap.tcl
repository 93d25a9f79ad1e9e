# ----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
    error "scan enable port $SCAN_ENABLE_PORT drives no net"
}

# A scan twin has more pins than its plain flop, so each flop is rebuilt
# under its own name with the nets and group of the plain one.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $SCAN_SWAP_PATTERN $master_name -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster [format $SCAN_SWAP_TARGET $drive $flavor]]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm [dict get $SCAN_PIN_MAP $pin]] connect $net
    }
    [$scan_inst findITerm $SCAN_ENABLE_PIN] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isSequential] && ![string match $SCAN_FLOP_PATTERN [$master getName]]
        && ![string match $CLOCK_GATE_PATTERN [$master getName]]} {
        puts "plain register left: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan swap: $swapped flops replaced, $plain plain registers left"
if {$plain > 0} {
    error "registers without a scan twin remain"
}

global_connect
save_checkpoint 3_scan
