# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 16

# Collect the scan flops with their placed locations
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
            utl::error FLW 911 "scan flop [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 912 "only $flop_count scan flops for $chain_count chains"
}

# Order one column of flops as a snake through bands of four rows, going north or south
set row_site [[lindex [$block getRows] 0] getSite]
set band_height [expr {4 * [$row_site getHeight]}]
proc snake_order {column band_height direction} {
    set keyed {}
    foreach flop $column {
        lassign $flop inst x y
        set band [expr {$y / $band_height}]
        if {$direction eq "south"} {
            set band [expr {-$band}]
        }
        # Alternate the sense of x from band to band
        set key_x [expr {($band % 2 == 0) ? $x : -$x}]
        lappend keyed [list $band $key_x $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Connect an instance pin to a net in place of its current one
proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Give each chain a vertical strip with an equal share of the flops. A chain
# runs north through the west half of its strip and back south through the
# east half, so both of its ends lie near the scan pins on the south edge.
set by_x [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set base_length [expr {$flop_count / $chain_count}]
set longer_chains [expr {$flop_count % $chain_count}]

# Take scan_en behind its port buffer, and keep the scan outputs' own port buffers out of timing repair
set scan_enable ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$scan_enable eq ""} {
    utl::error FLW 914 "scan_en has no port buffer"
}
set scan_out_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_out_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set kept_buffers {}
set report_lines [list "# chain length inversions links_um head tail"]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base_length + ($chain < $longer_chains ? 1 : 0)}]
    set strip [lrange $by_x $first [expr {$first + $length - 1}]]
    incr first $length

    # Order the west half northward and the east half southward
    set half [expr {($length + 1) / 2}]
    set strip [lsort -integer -index 1 $strip]
    set order [concat \
        [snake_order [lrange $strip 0 [expr {$half - 1}]] $band_height north] \
        [snake_order [lrange $strip $half end] $band_height south]]

    # Find the net behind scan_in, past the port buffer if the flow has added one
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }
    set loads [$previous_net getITerms]
    if {[llength $loads] == 1} {
        set port_buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$port_buffer getMaster] getName]]} {
            set previous_net [[$port_buffer findITerm Y] getNet]
        }
    }

    # Link each flop's scan input to the previous flop's output
    set wire 0
    set previous_xy {}
    foreach flop $order {
        lassign $flop inst x y
        reconnect [$inst findITerm SI] $previous_net
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_qn"]
            [$inst findITerm QN] connect $previous_net
        }
        if {$previous_xy ne ""} {
            set wire [expr {$wire + abs($x - [lindex $previous_xy 0]) + abs($y - [lindex $previous_xy 1])}]
        }
        set previous_xy [list $x $y]
    }

    # Walk back from scan_out through buffers to the tie cell that drives it
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set tie "NULL"
    while {[$sink getNet] ne "NULL"} {
        set driver "NULL"
        foreach iterm [[$sink getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set driver_master [[$driver getMaster] getName]
        set pins [expr {[llength [[$sink getNet] getITerms]] + [llength [[$sink getNet] getBTerms]]}]
        if {[string match BUF* $driver_master] && $pins == 2} {
            set sink [$driver findITerm A]
            continue
        }
        if {![string match TIE* $driver_master]} {
            utl::error FLW 913 "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell of its own"
        }
        set tie $driver
        set tie_net [$sink getNet]
        break
    }

    # Drive scan_out from the tail through a gate on scan_en, so that the port stays low in functional mode as
    # the RTL has it, and give the port a buffer of its own unless the flow has added one
    # The gate stands beside the port buffer, so that the long wire from the tail is the gate's input, which repair
    # may buffer, and not its output, whose only load is the kept port buffer (run c1 stopped there, RSZ-3006)
    set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$chain]
    if {[$sink getName] eq "scan_out\[$chain\]"} {
        set box [$sink getBBox]
        set core [$block getCoreArea]
        set gate_x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
        set gate_y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    } else {
        lassign [[$sink getInst] getLocation] gate_x gate_y
    }
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net
    if {[$sink getName] eq "scan_out\[$chain\]"} {
        set buffer [odb::dbInst_create $block $scan_out_buffer scan_out_buffer_$chain]
        set box [$sink getBBox]
        $buffer setLocation [$box xMin] [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block scan_out_port_$chain]
        reconnect $sink $port_net
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $port_net
    } else {
        reconnect $sink $gated_net
        set buffer [$sink getInst]
    }
    lappend kept_buffers $buffer
    if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    # Each SDFH inverts from SI to QN, and the path to the port has only buffers and the gate
    set head [lindex $order 0 0]
    set tail [lindex $order end 0]
    lappend report_lines [format "%d %d %d %.1f %s %s" $chain $length $length [expr {$wire / double($dbu)}] \
        [$head getName] [$tail getName]]
    puts [format "Scan chain %2d: %d flops, %.0f um" $chain $length [expr {$wire / double($dbu)}]]
}

# Write the chain report
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set report [open [file join $reports_dir scan_chains.rpt] w]
puts $report [join $report_lines \n]
close $report
puts "Scan stitch: $flop_count flops in $chain_count chains of $base_length to [expr {$base_length + ($longer_chains > 0)}]"

# Join the port buffers to the supplies, then keep the scan outputs' buffers from timing repair. Supplies come
# first, because global_connect passes over a dont-touch cell.
source [file join [file dirname [info script]] connect.tcl]
foreach buffer $kept_buffers {
    $buffer setDoNotTouch 1
}
