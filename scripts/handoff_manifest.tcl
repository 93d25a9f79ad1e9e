# ----------------------------------------------------------------------------
# handoff_manifest.tcl  Manifest of the hand-off folder
# ----------------------------------------------------------------------------

if {$argc < 5} {
    puts "usage: tclsh handoff_manifest.tcl OUT FOLDER RUN COMMIT LEVEL/FILE ..."
    exit 2
}
lassign $argv output folder run commit
set files [lrange $argv 4 end]

if {$run eq ""} {
    puts "FAIL  handoff_manifest: no run name given"
    exit 1
}
if {![regexp {^[0-9a-f]{40}$} $commit]} {
    puts "FAIL  handoff_manifest: '$commit' is not a commit"
    exit 1
}

# Every listed file must be there before anything is written
set missing {}
foreach file $files {
    if {![file isfile [file join $folder $file]]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    foreach file $missing {
        puts "FAIL  handoff_manifest: $file is missing from $folder"
    }
    file delete $output
    puts "HANDOFF MANIFEST FAIL: [llength $missing] of [llength $files] files missing"
    exit 1
}

# Local changes to tracked files, which the commit alone does not hold
set changes [exec git status --porcelain --untracked-files=no]
set tree [expr {$changes eq "" ? "clean" : "with local changes"}]

set rows {}
foreach file $files {
    set path  [file join $folder $file]
    set level [lindex [file split $file] 0]
    set hash  [lindex [exec sha256sum $path] 0]
    lappend rows [format "%-9s %-36s %12d  %s" $level $file [file size $path] $hash]
}

set channel [open $output w]
puts $channel "Ankobra-HAU hand-off manifest"
puts $channel ""
puts $channel "layout   $run"
puts $channel "commit   $commit ($tree)"
puts $channel "written  by scripts/handoff_manifest.tcl"
puts $channel ""
puts $channel [format "%-9s %-36s %12s  %s" level file bytes sha256]
puts $channel [join $rows \n]
close $channel

puts "HANDOFF MANIFEST PASS: [llength $files] files, run $run, commit $commit ($tree)"
