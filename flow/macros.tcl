# Register file placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Snap x to the site and y to 2.16 um, where the rows and the M4 tracks of the macro pins both line up
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc place_register_file {inst x y orientation} {
    set name [$inst getName]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "Macro %-40s %-3s at %8.3f %8.3f to %8.3f %8.3f" $name $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Find the macros by master and instance name
set taps {}
set bursts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64" && [regexp {u_tap_ram([0-3])} [$inst getName] -> index]} {
        dict set taps $index $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {u_burst_ram([01])} [$inst getName] -> index]} {
        dict set bursts $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        utl::error FLW 910 "macro [$inst getName] ($master) has no place in the floorplan"
    }
}
if {[dict size $taps] != 4 || [dict size $bursts] != 2} {
    utl::error FLW 911 "expected four tap and two burst register files, found [dict size $taps] and [dict size $bursts]"
}

set site 0.054
set row_grid 2.16
set tap_master [[dict get $taps 0] getMaster]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_height [expr {[$tap_master getHeight] / double($dbu)}]

# Tap columns: west one mirrored so its pins face east, east one facing west, multipliers between them
set west_x [snap [expr {$core_x0 + $::env(TAP_WEST_X)}] $site]
set east_x [snap [expr {$core_x0 + $::env(TAP_EAST_X)}] $site]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set lower_y [snap [expr {$middle_y - $::env(TAP_ROW_GAP) / 2.0 - $tap_height}] $row_grid]
set upper_y [snap [expr {$middle_y + $::env(TAP_ROW_GAP) / 2.0}] $row_grid]

# Macros 0 and 1 hold the filter halves that take the X window and 2 and 3 those for Y, so each row shares one window.
place_register_file [dict get $taps 0] $west_x $upper_y MY
place_register_file [dict get $taps 1] $east_x $upper_y R0
place_register_file [dict get $taps 2] $west_x $lower_y MY
place_register_file [dict get $taps 3] $east_x $lower_y R0

# Burst buffers flush with the east edge, above and below the output lane, pins facing west
set burst_master [[dict get $bursts 0] getMaster]
set burst_width [expr {[$burst_master getWidth] / double($dbu)}]
set burst_height [expr {[$burst_master getHeight] / double($dbu)}]
set burst_x [expr {$core_x0 + [snap [expr {$core_x1 - $core_x0 - $burst_width}] $site]}]
place_register_file [dict get $bursts 0] $burst_x [snap [expr {$core_y1 - $burst_height}] $row_grid] R0
place_register_file [dict get $bursts 1] $burst_x [expr {ceil($core_y0 / $row_grid - 1e-6) * $row_grid}] R0

foreach inst [concat [dict values $taps] [dict values $bursts]] {
    $inst setPlacementStatus FIRM
}
