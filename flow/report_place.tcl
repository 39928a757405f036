# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Report setup and hold at each corner
foreach corner {slow fast} {
    puts [format "Corner %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}

# Report the worst setup paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1

# Count cells by threshold voltage, taps and fill aside
set counts {}
set total 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
        continue
    }
    dict incr counts $vt
    incr total
}
dict for {vt count} $counts {
    puts [format "Vt %-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
report_design_area
