# Unit map of a placed design

read_db $::env(UNIT_IMAGE_DB)
set block [ord::get_db_block]
puts "Sorting the cells of $::env(UNIT_IMAGE_DB) into units"
set microns [expr {double([$block getDbUnitsPerMicron])}]
set boxes [open $::env(UNIT_IMAGE_BOXES) w]

proc write_box {channel kind name box} {
    global microns
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind $name [expr {[$box xMin] / $microns}] \
        [expr {[$box yMin] / $microns}] [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
}

# Write the outline and keep-out
write_box $boxes die [$block getName] [$block getDieArea]

set keepouts 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        write_box $boxes keepout - [$blockage getBBox]
        incr keepouts
    }
}
if {$keepouts == 0} {
    error "no placement blockage for the keep-out in $::env(UNIT_IMAGE_DB)"
}

# Classify by instance name
# The scan swap recreates every flop in the top dbModule, but the names keep the module path, so the unit is taken from
# the name. The first rule that matches wins, and each lane's copy of the frame phase goes with its lane.
set unit_rules {
    {^u_lane([0-9]+)/}                         lane
    {^u_phase([0-9]+)/}                        lane
    {^u_eq/g_group\[([0-9]+)\]\.u_group/}      group
    {^u_(eq|phase_eq|tap_ram[0-9]+)/}          equalizer
    {^u_(output|burst_writer|burst_ram[0-9]+)/} output
    {^u_(cfg_rx|hop_ctrl)/}                    control
}

proc unit_of {path} {
    global unit_rules
    foreach {pattern unit} $unit_rules {
        if {[regexp $pattern $path -> index]} {
            if {$unit in {lane group}} {
                return $unit$index
            }
            return $unit
        }
    }
    return top
}

# Find the clock tree on the CLOCK nets
# A tree cell drives a clock net, or, like the builder's dummy loads, has no connected pin off the clock nets.
proc is_clock_cell {inst} {
    set drives_clock 0
    set signal_pins 0
    set clock_pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr signal_pins
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_pins
            if {[$iterm isOutputSignal]} {
                set drives_clock 1
            }
        }
    }
    return [expr {$drives_clock || ($signal_pins > 0 && $signal_pins == $clock_pins)}]
}

# Write macros and cells
array set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set path [string map {\\ {}} [$inst getName]]

    if {[$master isBlock]} {
        write_box $boxes macro [lindex [split $path /] 0] [$inst getBBox]
        continue
    }
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }

    if {[is_clock_cell $inst]} {
        set unit clock
    } elseif {[regexp {(^|/)hold[0-9]*$} $path]} {
        set unit hold
    } else {
        set unit [unit_of $path]
    }
    write_box $boxes cell $unit [$inst getBBox]
    incr counts($unit)
}
close $boxes

# Report the classes
set total 0
foreach unit [lsort [array names counts]] {
    puts [format "%-10s %7d cells" $unit $counts($unit)]
    incr total $counts($unit)
}
puts [format "%-10s %7d cells" total $total]
puts "Wrote $::env(UNIT_IMAGE_BOXES)"
