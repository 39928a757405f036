# Keep-out and scan flops

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the keep-out at the south-west corner of the core
set keepout_size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout_x0 [$core xMin]
set keepout_y0 [$core yMin]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
puts "Keep-out: [expr {$keepout_x0 / double($dbu)}] [expr {$keepout_y0 / double($dbu)}] [expr {$keepout_x1 / double($dbu)}] [expr {$keepout_y1 / double($dbu)}] um"

# Start the rows that cross it at its east edge
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMin] >= $keepout_x1} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set start [expr {[$box xMin] + int(ceil(double($keepout_x1 - [$box xMin]) / $site_width)) * $site_width}]
    set sites [expr {([$box xMax] - $start) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $site_width
    incr cut_rows
}
puts "Keep-out: shortened $cut_rows rows"

# Block cells and every signal layer from M1 to M7 over it
set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

source [file join [file dirname [info script]] scan_swap.tcl]
