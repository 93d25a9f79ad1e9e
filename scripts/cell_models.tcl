# ----------------------------------------------------------------------------
# cell_models.tcl  Kit cell models for every threshold voltage
# ----------------------------------------------------------------------------

# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells share their function, so each module is written again under the
# other two suffixes. Every model file repeats the same primitives, which
# are written once.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh cell_models.tcl OUTPUT MODEL..."
    exit 2
}

set output_path [lindex $argv 0]
set flavors     {R L SL}
set primitives  {}
set modules     {}

foreach path [lrange $argv 1 end] {
    set file  [open $path]
    set lines [split [read $file] \n]
    close $file

    set block {}
    set kind  ""
    foreach line $lines {
        if {$kind eq ""} {
            if {[regexp {^\s*primitive\s+(\w+)} $line -> name]} {
                set kind primitive
                set block [list $line]
            } elseif {[regexp {^\s*module\s+(\w+)} $line -> name]} {
                set kind module
                set block [list $line]
            }
            continue
        }
        lappend block $line
        if {$kind eq "primitive" && [regexp {^\s*endprimitive} $line]} {
            if {![dict exists $primitives $name]} {
                dict set primitives $name [join $block \n]
            }
            set kind ""
        } elseif {$kind eq "module" && [regexp {^\s*endmodule} $line]} {
            dict set modules $name [join $block \n]
            set kind ""
        }
    }
    if {$kind ne ""} {
        puts stderr "cell_models: $path ends inside $kind $name"
        exit 1
    }
}

if {[dict size $modules] == 0} {
    puts stderr "cell_models: no modules read"
    exit 1
}

set out [open $output_path w]
puts $out "// Written by scripts/cell_models.tcl from the kit's RVT models"
puts $out "`timescale 1ns/10ps"
dict for {name text} $primitives {
    puts $out $text
}

set written 0
dict for {name text} $modules {
    if {![regexp {^(\w+)_ASAP7_75t_R$} $name -> base]} {
        puts $out $text
        incr written
        continue
    }
    foreach flavor $flavors {
        regsub "\\m${name}\\M" $text "${base}_ASAP7_75t_$flavor" renamed
        puts $out $renamed
        incr written
    }
}
close $out
puts "cell_models: $written modules and [dict size $primitives] primitives in $output_path"
