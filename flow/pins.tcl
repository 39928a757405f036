# Pin placement by edge

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set clear [expr {$::env(KEEPOUT_SIZE) + 5}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Put the clock at the centre of the north edge
set clock_x [expr {round($die_x1 / 2.0 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y1] -pin_size {0.024 0.48} -force_to_die_boundary

# Capture on the west edge, north of the keep-out
set_io_pin_constraint -pin_names [port_names {cap_tdata[*] cap_tvalid}] \
    -region left:[expr {$core_y0 + $clear}]-[expr {$core_y1 - 2}]

# Configuration and reset on the north edge, west of the clock
set_io_pin_constraint -pin_names [port_names {cfg_tdata[*] cfg_tvalid cfg_tlast cfg_tready rst_n}] \
    -region top:[expr {$core_x0 + 2}]-[expr {$clock_x - 2}]

# Output on the east edge, in the lane between the burst buffers
set output_lane [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend output_lane [expr {[[$inst getBBox] yMin] / double($dbu)}] [expr {[[$inst getBBox] yMax] / double($dbu)}]
    }
}
set output_lane [lsort -real $output_lane]
set_io_pin_constraint -pin_names [port_names {out_tdata[*] out_tvalid out_tlast out_tdest[*] out_tid[*] out_tuser}] \
    -region right:[expr {[lindex $output_lane 1] + 2}]-[expr {[lindex $output_lane 2] - 2}]

# Scan ports on the south edge, east of the keep-out
set_io_pin_constraint -pin_names [port_names {scan_in[*] scan_out[*] scan_en}] \
    -region bottom:[expr {$core_x0 + $clear}]-[expr {$die_x1 / 2.0}]
