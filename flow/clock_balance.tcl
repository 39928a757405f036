# Balance the clock tree after the builder
#
# The tree builder balances the five gated branches against the ungated registers only coarsely (run t2: gated
# branches 255 to 301 ps at SS, ungated registers about 315 ps), and it spreads the ungated port registers over the
# three edges that hold them (run t2: capture registers 91 ps after the port registers' mean at sign-off). This
# script, sourced from post_cts.tcl before the register files are hung on the tree and before any repair:
#
# 1. delays each clock gate's branch, by a chain of buffers ahead of the gate's clock input, so that the branch's
#    mean arrival at SS meets the mean of the ungated registers;
# 2. delays each port register that arrives more than BALANCE_PORT_WINDOW ps before the latest port register, by
#    buffers ahead of its own clock pin, so that all port registers lie within that window.
#
# Arrivals are measured at SS with placement parasitics, the clock wires estimated with the routed layer mix of
# flow/parasitics.tcl, without derates.

set ::balance_cell [expr {[info exists ::env(BALANCE_CELL)] ? $::env(BALANCE_CELL) : "BUFx2_ASAP7_75t_L"}]
set ::balance_stage [expr {[info exists ::env(BALANCE_STAGE)] ? $::env(BALANCE_STAGE) : 24.0}]
set ::balance_cluster_window [expr {[info exists ::env(BALANCE_CLUSTER_WINDOW)] ? $::env(BALANCE_CLUSTER_WINDOW) : 10.0}]
set ::balance_port_window [expr {[info exists ::env(BALANCE_PORT_WINDOW)] ? $::env(BALANCE_PORT_WINDOW) : 30.0}]
set ::balance_count 0

# Rising clock arrival at a pin at one corner, in ps, or "" when none is propagated
proc ::balance_latency {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
        return ""
    }
    set vertex [lindex [$pin vertices] 0]
    set latency ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$latency eq "" || $time > $latency} {
                set latency $time
            }
        }
    }
    $paths finish
    return $latency
}

proc ::balance_update {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

# Flops below a clock net, through buffers and inverters, stopping at clock gates (returned apart)
proc ::balance_walk {root_net} {
    set sinks {}
    set gates {}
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
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $sinks $gates]
}

proc ::balance_stats {pins corner} {
    set values {}
    foreach pin $pins {
        set latency [::balance_latency $pin $corner]
        if {$latency ne ""} {
            lappend values $latency
        }
    }
    if {![llength $values]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Put a chain of count buffers ahead of one input pin, beside it
proc ::balance_delay_pin {pin_name count} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    lassign [$iterm getAvgXY] found x y
    for {set i 0} {$i < $count} {incr i} {
        set name clock_balance_$::balance_count
        insert_buffer -buffer_cell $::balance_cell -load_pins [sta::find_pin $pin_name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        incr ::balance_count
    }
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
::balance_update

# Find the domains
set clock_net [[$block findBTerm clk] getNet]
lassign [::balance_walk $clock_net] free_sinks gates
puts "Clock balance: [llength $free_sinks] ungated flops, [llength $gates] clock gates"
set gate_sinks [dict create]
foreach gate $gates {
    lassign [::balance_walk [[$gate findITerm GCLK] getNet]] sinks inner
    dict set gate_sinks [$gate getName] $sinks
}

# 1. Gated branches against the ungated registers, by whole buffer stages
lassign [::balance_stats $free_sinks slow] free_min free_mean free_max free_count
puts [format "Clock balance: ungated flops at SS min %.1f mean %.1f max %.1f ps" $free_min $free_mean $free_max]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    dict for {gate_name sinks} $gate_sinks {
        lassign [::balance_stats $sinks slow] low mean high count
        set gap [expr {$free_mean - $mean}]
        puts [format "Clock balance: round %d %-20s %5d flops at SS min %.1f mean %.1f max %.1f ps, %.1f ps early" \
            $round $gate_name $count $low $mean $high $gap]
        # One buffer adds about BALANCE_STAGE ps at SS (24 on run t3's tree), so a gap under half of that stays
        set stages [expr {int(floor($gap / $::balance_stage + 0.5))}]
        if {$stages > 0} {
            ::balance_delay_pin $gate_name/CLK $stages
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    ::balance_update
    lassign [::balance_stats $free_sinks slow] free_min free_mean free_max free_count
}

# 2. Leaf clusters: the flops of each leaf net of the tree arrive together, and the clusters spread (run t3: 50 ps
#    inside one lane). Delay each cluster whose mean lies more than BALANCE_CLUSTER_WINDOW ps and half a buffer stage
#    before the target, the 95th percentile of the flops' arrivals before balancing, by whole buffers ahead of its
#    leaf buffer.
proc ::balance_clusters {sinks} {
    set block [ord::get_db_block]
    set clusters [dict create]
    foreach pin_name $sinks {
        set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
        set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
        dict lappend clusters [$net getName] $pin_name
    }
    return $clusters
}
set all_sinks $free_sinks
dict for {gate_name sinks} $gate_sinks {
    lappend all_sinks {*}$sinks
}
# The target is taken once, before any cluster moves, so that the clusters do not chase a rising percentile.
set target ""
for {set round 0} {$round <= 2} {incr round} {
    set arrivals [dict create]
    set values {}
    foreach pin_name $all_sinks {
        set latency [::balance_latency $pin_name slow]
        if {$latency ne ""} {
            dict set arrivals $pin_name $latency
            lappend values $latency
        }
    }
    set values [lsort -real $values]
    if {$target eq ""} {
        set target [lindex $values [expr {int(0.95 * ([llength $values] - 1))}]]
    }
    puts [format "Clock balance: round %d flops at SS min %.1f max %.1f ps over %d, target %.1f ps" $round \
        [lindex $values 0] [lindex $values end] [llength $values] $target]
    if {$round == 2} {
        break
    }
    set changed 0
    set stages_added 0
    dict for {net_name pins} [::balance_clusters $all_sinks] {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]]} {
            continue
        }
        set total 0.0
        set count 0
        foreach pin_name $pins {
            if {[dict exists $arrivals $pin_name]} {
                set total [expr {$total + [dict get $arrivals $pin_name]}]
                incr count
            }
        }
        if {!$count} {
            continue
        }
        # Whole stages only: a cluster within half a stage of the target stays where it is
        set gap [expr {$target - $total / $count}]
        set stages [expr {int(floor($gap / $::balance_stage + 0.5))}]
        if {$gap <= $::balance_cluster_window || $stages < 1} {
            continue
        }
        set input ""
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input "[$driver_inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        ::balance_delay_pin $input $stages
        incr changed
        incr stages_added $stages
    }
    puts "Clock balance: round $round delayed $changed leaf clusters by $stages_added buffers"
    if {!$changed} {
        break
    }
    ::balance_update
}

# 3. Port registers: the registers that ports drive or that drive ports (scan ports aside), found through the
#    combinational logic between them. Each one more than BALANCE_PORT_WINDOW ps before the latest is delayed by
#    buffers ahead of its own clock pin, since sign-off holds them within 50 ps of their mean.
proc ::balance_port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq "clk" || [string match scan_* $name] || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$bterm getNet] ne "NULL"} {
            lappend nets [list [$bterm getIoType] [$bterm getNet]]
        }
    }
    while {[llength $nets]} {
        lassign [lindex $nets 0] direction net
        set nets [lrange $nets 1 end]
        set key "$direction [$net getName]"
        if {[dict exists $seen $key] || [dict size $seen] > 20000} {
            continue
        }
        dict set seen $key 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {$direction eq "INPUT" && [$iterm isInputSignal]} {
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list INPUT [$output getNet]]
                    }
                }
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [list OUTPUT [$input getNet]]
                    }
                }
            }
        }
    }
    set pins {}
    foreach inst_name [dict keys $found] {
        set inst [$block findInst $inst_name]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend pins $inst_name/CLK
        }
    }
    return $pins
}
set port_pins [::balance_port_registers]
puts "Clock balance: [llength $port_pins] port registers"
for {set round 0} {$round < 3} {incr round} {
    set latencies {}
    foreach pin $port_pins {
        set latency [::balance_latency $pin slow]
        if {$latency ne ""} {
            lappend latencies [list $pin $latency]
        }
    }
    set values [lmap entry $latencies {lindex $entry 1}]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    puts [format "Clock balance: round %d port registers at SS min %.1f mean %.1f max %.1f ps" $round $low $mean $high]
    set floor [expr {$high - $::balance_port_window}]
    set changed 0
    foreach entry $latencies {
        lassign $entry pin latency
        set gap [expr {$floor - $latency}]
        if {$gap > 0} {
            # A buffer that drives one flop adds less than one ahead of a leaf buffer
            ::balance_delay_pin $pin [expr {max(1, int(ceil($gap / $::balance_stage)))}]
            incr changed
        }
    }
    if {!$changed} {
        break
    }
    puts "Clock balance: delayed $changed port registers"
    ::balance_update
}
puts "Clock balance: $::balance_count buffers added"
