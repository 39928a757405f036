# Trial: a second balancing pass on global-route parasitics, and repeaters on the burst macros' clock input
#
# Not part of the flow. Reads a global-routed database (5_1_grt.odb), times the tree on the global route's
# parasitics at SS and FF without derates, and then:
# 1. delays each leaf cluster of flops whose mean arrival at SS lies more than TRIAL_WINDOW ps before the target
#    (the TRIAL_PERCENTILE of all flops' arrivals), by whole buffers ahead of its leaf buffer;
# 2. gives each macro clock tap whose net runs further than TRIAL_REPEAT_UM a stronger tap cell and repeaters every
#    TRIAL_REPEAT_UM along the straight line to the macro's buffer;
# 3. legalises, routes the changed nets again (incremental global route), and writes TRIAL_OUT, which
#    make skew_report then measures on the global route as for any other database.
# The figures are judged against the same database's own reading (make skew_report on 5_1_grt.odb).

set db_file $::env(TRIAL_DB)
set out_file $::env(TRIAL_OUT)
set window [expr {[info exists ::env(TRIAL_WINDOW)] ? $::env(TRIAL_WINDOW) : 8.0}]
set percentile [expr {[info exists ::env(TRIAL_PERCENTILE)] ? $::env(TRIAL_PERCENTILE) : 0.90}]
set stage_ps [expr {[info exists ::env(TRIAL_STAGE)] ? $::env(TRIAL_STAGE) : 24.0}]
set repeat_um [expr {[info exists ::env(TRIAL_REPEAT_UM)] ? $::env(TRIAL_REPEAT_UM) : 60.0}]
set do_clusters [expr {![info exists ::env(TRIAL_CLUSTERS)] || $::env(TRIAL_CLUSTERS) == 1}]
set do_macros [expr {![info exists ::env(TRIAL_MACROS)] || $::env(TRIAL_MACROS) == 1}]
set buffer_cell BUFx2_ASAP7_75t_L
set repeater_cell BUFx12f_ASAP7_75t_L

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![grt::have_routes]} {
    puts "FAIL: $db_file has no global route"
    exit 1
}
set ::clock_tree_built 1
read_sdc $::env(SCRX_FUNC_SDC)
set_propagated_clock [all_clocks]
foreach side {-early -late} {
    set_timing_derate $side 1.0 -cell_delay
    set_timing_derate $side 1.0 -net_delay
}

proc trial_update {} {
    estimate_parasitics -global_routing
    sta::worst_slack -max
}

proc trial_latency {pin_name corner} {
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

# Flop clock pins (macros and clock gates aside), named as the database names them
proc trial_flops {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend pins "[$inst getName]/CLK"
        }
    }
    return $pins
}

proc trial_stats {label} {
    set values {}
    set named {}
    foreach pin [trial_flops] {
        set latency [trial_latency $pin slow]
        if {$latency ne ""} {
            lappend values $latency
            lappend named [list $latency $pin]
        }
    }
    set named [lsort -real -index 0 $named]
    foreach entry [lrange $named end-4 end] {
        puts [format "Tree trial: %s late flop %.1f ps %s" $label {*}$entry]
    }
    set values [lsort -real $values]
    puts [format "Tree trial: %s flops at SS min %.1f p10 %.1f median %.1f p90 %.1f max %.1f ps over %d" $label \
        [lindex $values 0] [lindex $values [expr {int(0.1 * [llength $values])}]] \
        [lindex $values [expr {int(0.5 * [llength $values])}]] [lindex $values [expr {int(0.9 * [llength $values])}]] \
        [lindex $values end] [llength $values]]
    return $values
}

# insert_buffer legalises each new buffer through the detailed placer, which a session must set up first (it
# stopped with a floating-point exception otherwise); the placement is already legal, so nothing moves
detailed_placement
trial_update
global_route -start_incremental
set count 0

# 1. Leaf clusters on global-route parasitics
if {$do_clusters} {
    set values [trial_stats before]
    set target [lindex $values [expr {int($percentile * ([llength $values] - 1))}]]
    puts [format "Tree trial: target %.1f ps at SS (percentile %.2f), window %.1f ps" $target $percentile $window]
    for {set round 0} {$round < 2} {incr round} {
        set clusters [dict create]
        foreach pin_name [trial_flops] {
            set plain $pin_name
            set inst [$block findInst [join [lrange [split $plain /] 0 end-1] /]]
            if {$inst eq "NULL"} {
                error "no instance for $pin_name"
            }
            set net [[$inst findITerm [lindex [split $plain /] end]] getNet]
            set latency [trial_latency $pin_name slow]
            if {$latency ne ""} {
                dict lappend clusters [$net getName] $latency
            }
        }
        set changed 0
        set added 0
        dict for {net_name list} $clusters {
            set net [$block findNet $net_name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set driver_inst [$driver getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$driver_inst getMaster] getName]]} {
                continue
            }
            set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
            set gap [expr {$target - $mean}]
            set stages [expr {int(floor($gap / $stage_ps + 0.5))}]
            if {$gap <= $window || $stages < 1} {
                continue
            }
            set input ""
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            lassign [$input getAvgXY] found x y
            set pin [sta::find_pin "[$driver_inst getName]/[[$input getMTerm] getName]"]
            for {set i 0} {$i < $stages} {incr i} {
                insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name tree_trial_$count -net_name tree_trial_${count}_net
                incr count
            }
            incr changed
            incr added $stages
        }
        puts "Tree trial: round $round delayed $changed leaf clusters by $added buffers"
        if {!$changed} {
            break
        }
        trial_update
        trial_stats "round $round"
    }
}

# 1b. Late flops (TRIAL_LATE=1): a flop more than TRIAL_WINDOW ps after the target is moved one level up the tree,
#     from its leaf net to the net that feeds the leaf buffer, which takes that buffer's delay out of its clock
set do_late [expr {[info exists ::env(TRIAL_LATE)] && $::env(TRIAL_LATE) == 1}]
if {$do_clusters && $do_late} {
    set moved 0
    foreach pin_name [trial_flops] {
        set latency [trial_latency $pin_name slow]
        if {$latency eq "" || $latency <= $target + $window} {
            continue
        }
        set inst [$block findInst [join [lrange [split $pin_name /] 0 end-1] /]]
        set iterm [$inst findITerm CLK]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set upper ""
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} {
                set upper [$input getNet]
            }
        }
        if {$upper eq "" || $upper eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect $upper
        incr moved
        puts [format "Tree trial: %s at %.1f ps moved up to %s" $pin_name $latency [$upper getName]]
    }
    puts "Tree trial: $moved late flops moved up one level"
    if {$moved} {
        trial_update
        trial_stats "late moved"
    }
}

# 2. Repeaters on long macro clock taps
if {$do_macros} {
    foreach tap [$block getInsts] {
        if {![string match macro_clock_tap_* [$tap getName]]} {
            continue
        }
        set tap_net [[$tap findITerm Y] getNet]
        set load ""
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        lassign [[$tap findITerm Y] getAvgXY] found tx ty
        lassign [$load getAvgXY] found lx ly
        set distance [expr {(abs($lx - $tx) + abs($ly - $ty)) / double($dbu)}]
        set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set before [trial_latency $load_name fast]
        set repeaters [expr {int(floor($distance / $repeat_um))}]
        puts [format "Tree trial: %s drives %s over %.0f um, %.1f ps at FF; %d repeaters" [$tap getName] $load_name \
            $distance $before $repeaters]
        if {$repeaters < 1} {
            continue
        }
        replace_cell [$tap getName] $repeater_cell
        # Chain the repeaters from the tap towards the load by database edits (insert_buffer stopped here with
        # EST-0104 after the cell swap); the detailed placer legalises them below
        set driven $tap_net
        set sink_iterm ""
        foreach iterm [$tap_net getITerms] {
            if {[$iterm isInputSignal]} {
                set sink_iterm $iterm
            }
        }
        $sink_iterm disconnect
        for {set i 1} {$i <= $repeaters} {incr i} {
            set f [expr {double($i) / ($repeaters + 1)}]
            set x [expr {int($tx + $f * ($lx - $tx))}]
            set y [expr {int($ty + $f * ($ly - $ty))}]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] tree_trial_$count]
            $repeater setLocation $x $y
            $repeater setPlacementStatus PLACED
            [$repeater findITerm A] connect $driven
            set driven [odb::dbNet_create $block tree_trial_${count}_net]
            $driven setSigType CLOCK
            [$repeater findITerm Y] connect $driven
            incr count
        }
        $sink_iterm connect $driven
    }
}

puts "Tree trial: $count buffers added"
detailed_placement
global_route -end_incremental
trial_update
trial_stats after
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                puts [format "Tree trial: %s at %.1f ps SS, %.1f ps FF" [get_full_name $pin] \
                    [trial_latency [get_full_name $pin] slow] [trial_latency [get_full_name $pin] fast]]
            }
        }
    }
}
write_db $out_file
puts "Tree trial: wrote $out_file"
