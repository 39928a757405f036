# Hand-off manifest

lassign $argv out_dir db_file gds_file test_run

# Views, their source and content
set views {
    scrx.gds       gds  "Final layout"
    scrx.lef       db   "Abstract with outline, pins and obstructions"
    scrx_ss.lib    db   "Timing model at SS, 0.63 V, 100 C"
    scrx_ff.lib    db   "Timing model at FF, 0.77 V, 0 C"
    scrx.v         db   "Netlist without physical-only cells"
    scrx_pg.v      db   "Netlist with supply connections"
    scrx.spef      db   "Extracted parasitics, for SS and FF"
    scrx_func.sdc  db   "Functional mode constraints"
    scrx_shift.sdc db   "Scan shift constraints"
}

# Describe the sources
proc describe {path} {
    set sum [lindex [exec sha256sum $path] 0]
    set time [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S}]
    return "[file normalize $path]\n  [file size $path] bytes, modified $time, sha256 $sum"
}
set lines [list "Hand-off views of scrx" ""]
lappend lines "Database [describe $db_file]"
if {[file exists $gds_file]} {
    lappend lines "Layout [describe $gds_file]"
}
if {[file exists $out_dir/scrx.spef]} {
    lappend lines "The timing models and constraints were made with the parasitics of scrx.spef."
} else {
    lappend lines "Test run: the timing models and constraints rest on estimated parasitics, not on extraction."
}
lappend lines "The timing models are nominal, because write_timing_model sets the OCV derates and port loads aside."
lappend lines "Their arcs start at the clk pin and include the insertion delay of the clock tree."
lappend lines "The Liberty and SDC views give times in ps and capacitances in fF."
lappend lines ""
lappend lines [format "%-16s %12s  %-14s %s" File Bytes Source Content]

# List every view, and fail on a missing or empty one
set failures 0
foreach {name source content} $views {
    set path $out_dir/$name
    set origin [file tail [expr {$source eq "gds" ? $gds_file : $db_file}]]
    if {[file exists $path] && [file size $path] > 0} {
        lappend lines [format "%-16s %12d  %-14s %s" $name [file size $path] $origin $content]
        continue
    }
    lappend lines [format "%-16s %12s  %-14s %s" $name "NOT WRITTEN" $origin $content]
    if {$test_run == 1 && $name in {scrx.gds scrx.spef}} continue
    puts "FAIL: $name is missing or empty"
    incr failures
}

# Write the manifest
set stream [open $out_dir/manifest.txt w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {$failures} {
    exit 1
}
if {$test_run == 1} {
    puts "PASS: every view written that a test run needs"
} else {
    puts "PASS: every view written"
}
