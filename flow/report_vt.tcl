# Threshold voltage mix

set db_file $::env(VT_DB)
if {![file exists $db_file]} {
    puts "FAIL: no database $db_file"
    exit 1
}
puts "Counting cells of $db_file by threshold voltage"
read_db $db_file
set block [ord::get_db_block]

# Count standard cells by flavour, with taps, fill, decap and macros aside
set counts [dict create L 0 SL 0 R 0]
set unknown {}
set aside 0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        incr aside
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        lappend unknown $name
        continue
    }
    dict incr counts $vt
    incr total
}
puts "$total standard cells counted, $aside taps, fill, decap and macros set aside"
if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] cells of no known flavour, such as [lsort -unique [lrange $unknown 0 9]]"
    exit 1
}
if {$total == 0} {
    puts "FAIL: no standard cells in $db_file"
    exit 1
}

# Print the shares
foreach {vt label} {SL SLVT L LVT R RVT} {
    set share($label) [expr {100.0 * [dict get $counts $vt] / $total}]
    puts [format "%-4s %6d cells %6.2f%%" $label [dict get $counts $vt] $share($label)]
}
puts [format "FIGURE slvt_pct %.2f" $share(SLVT)]
puts [format "FIGURE rvt_pct %.2f" $share(RVT)]

# Hold the shares to their limits, in percent of the counted cells
set max_slvt [expr {[info exists ::env(VT_MAX_SLVT)] ? $::env(VT_MAX_SLVT) : 25}]
set failures 0
if {$share(SLVT) > $max_slvt} {
    puts [format "FAIL: SLVT share %.2f%% is over the limit of %s%%" $share(SLVT) $max_slvt]
    incr failures
}
if {[info exists ::env(VT_MIN_RVT)] && $::env(VT_MIN_RVT) ne ""} {
    if {$share(RVT) < $::env(VT_MIN_RVT)} {
        puts [format "FAIL: RVT share %.2f%% is under the limit of %s%%" $share(RVT) $::env(VT_MIN_RVT)]
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS: Vt mix within limits"
