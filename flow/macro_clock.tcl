# Register file clock pins onto the register tree

# Aim each macro clock at the domain's mean flop arrival at FF less MACRO_ADVANCE (ps), within MACRO_CLOCK_REACH (um).
# Each macro's buffer is fed by a tap buffer that stands beside the chosen tree net's driver, so that a far source
# (the burst macros at the east edge, whose nearby tree nets all arrive late: trial t3, runs/r09) loads its net with
# one buffer input and not with the wire.
set advance_target [expr {[info exists ::env(MACRO_ADVANCE)] ? $::env(MACRO_ADVANCE) : 55}]
set reach [expr {[info exists ::env(MACRO_CLOCK_REACH)] ? $::env(MACRO_CLOCK_REACH) : 250}]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::macro_clock_dbu $dbu
set ::macro_clock_reach $reach

proc fast_latency {pin_name} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set latency ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ fast \S+ clk \^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$latency eq "" || $time > $latency} {
                set latency $time
            }
        }
    }
    $paths finish
    return $latency
}

# Walk a domain's tree from its root net through buffers and inverters, stopping at clock gates
proc walk_domain {root_net} {
    set buffers {}
    set sinks {}
    set nets [list $root_net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend buffers $output
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
                lappend sinks $iterm
            }
        }
    }
    return [list $buffers $sinks]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack -max

# Group the pins by macro
set macro_pins [dict create]
set macro_roots [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin_name root_name
    dict set macro_roots $inst_name $root_name
    dict lappend macro_pins $inst_name $pin_name
}

# Pick the tree net whose arrival, with the macro's buffer and the buffer's input wire, lies nearest the target
proc pick_source {candidates px py target bias} {
    set dbu $::macro_clock_dbu
    set reach $::macro_clock_reach
    set best ""
    set best_error 1e9
    foreach {output latency} $candidates {
        lassign [$output getAvgXY] found bx by
        set distance [expr {(abs($bx - $px) + abs($by - $py)) / double($dbu)}]
        if {$distance > $reach} {
            continue
        }
        set error [expr {abs($latency + 0.4 * $distance + $bias - $target) + 0.02 * $distance}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $output $latency $distance]
        }
    }
    return $best
}

# Give each macro its own buffer beside its clock pins, because each pin loads the net with 25 fF
set macro_state [dict create]
set buffer_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx4_ASAP7_75t_L
set count 0
dict for {inst_name pins} $macro_pins {
    set inst [$block findInst $inst_name]
    set root [$block findNet [dict get $macro_roots $inst_name]]
    lassign [walk_domain $root] buffers sinks
    if {![llength $sinks]} {
        error "no flops found below [$root getName] for $inst_name"
    }

    # Take the domain's mean flop arrival at FF
    set total 0.0
    set timed 0
    foreach sink $sinks {
        set latency [fast_latency [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        if {$latency ne ""} {
            set total [expr {$total + $latency}]
            incr timed
        }
    }
    if {$timed < [llength $sinks] / 2} {
        error "only $timed of [llength $sinks] flops below [$root getName] have a clock arrival at FF"
    }
    set mean [expr {$total / $timed}]

    # Take only the tree's own nets (clknet*) that lead to the domain's flops. A net of the clock gates' tree stands
    # ahead of the delay buffers that the builder puts on the register tree, so a macro fed from it leads its flops
    # by far more at SS than at FF (run c1: burst macros 209 ps ahead at SS, read-data hold -26 ps).
    set ancestors [dict create]
    foreach sink $sinks {
        set net [$sink getNet]
        while {$net ne "NULL" && ![dict exists $ancestors [$net getName]]} {
            dict set ancestors [$net getName] 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net "NULL"
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        }
    }
    set candidates {}
    foreach output $buffers {
        if {![string match clknet* [[$output getNet] getName]] || ![dict exists $ancestors [[$output getNet] getName]]} {
            continue
        }
        set latency [fast_latency [[$output getInst] getName]/[[$output getMTerm] getName]]
        if {$latency ne ""} {
            lappend candidates $output $latency
        }
    }

    # Place the buffer just outside the macro edge that holds its pins
    lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found px py
    set box [$inst getBBox]
    if {$px - [$box xMin] < [$box xMax] - $px} {
        set bx [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set bx [expr {[$box xMax] + 1 * $dbu}]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] macro_clock_buffer_$count]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block macro_clock_$count]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    foreach pin_name $pins {
        [$inst findITerm $pin_name] connect $clock_net
    }

    set target [expr {$mean - $advance_target}]
    set best [pick_source $candidates $px $py $target 20.0]
    if {$best eq ""} {
        error "no tree buffer within $reach um of $inst_name"
    }
    lassign $best output latency distance
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] macro_clock_tap_$count]
    lassign [$output getAvgXY] found sx sy
    $tap setLocation $sx $sy
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $block macro_clock_tap_net_$count]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    [$tap findITerm A] connect [$output getNet]
    dict set macro_state $inst_name [list $tap $candidates $px $py $target $latency $distance]
    puts [format "%s fed from %s (%.1f ps at FF, %.0f um away), target %.1f ps, domain mean %.1f ps over %d flops" \
        $inst_name [[$output getNet] getName] $latency $distance $target $mean $timed]
    incr count
}

# Measure the arrivals, and move a buffer once more where its estimate missed by over 15 ps
estimate_parasitics -placement
sta::worst_slack -max
set moved 0
dict for {inst_name state} $macro_state {
    lassign $state tap candidates px py target latency distance
    set arrival [fast_latency $inst_name/[lindex [dict get $macro_pins $inst_name] 0]]
    if {$arrival eq ""} {
        error "no clock arrives at $inst_name"
    }
    if {abs($arrival - $target) <= 15} {
        continue
    }
    set bias [expr {$arrival - $latency - 0.4 * $distance}]
    set best [pick_source $candidates $px $py $target $bias]
    lassign $best output latency distance
    set input [$tap findITerm A]
    if {[$output getNet] ne [$input getNet]} {
        $input disconnect
        $input connect [$output getNet]
        lassign [$output getAvgXY] found sx sy
        $tap setLocation $sx $sy
        incr moved
        puts [format "%s arrived at %.1f ps, moved to %s (%.1f ps at FF, %.0f um away)" $inst_name $arrival \
            [[$output getNet] getName] $latency $distance]
    }
}
if {$moved} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Show the arrivals that result
dict for {inst_name pins} $macro_pins {
    foreach pin_name $pins {
        set latency [fast_latency $inst_name/$pin_name]
        if {$latency eq ""} {
            error "no clock arrives at $inst_name/$pin_name"
        }
        puts [format "%s/%s arrives at %.1f ps at FF" $inst_name $pin_name $latency]
    }
}
