# Vt recovery to RVT

set db_file $::env(VT_DB)
set out_file [file normalize $::env(VT_OUTPUT)]
if {![file exists $db_file]} {
    puts "FAIL: no database $db_file"
    exit 1
}

# Refuse to write next to the input, because that folder belongs to the run that made it.
if {[file dirname $out_file] eq [file dirname [file normalize $db_file]]} {
    puts "FAIL: output $out_file lies in the input's own folder"
    exit 1
}

set target_pct [expr {[info exists ::env(VT_TARGET_RVT)] ? $::env(VT_TARGET_RVT) : 35}]
set margin [expr {[info exists ::env(VT_MARGIN)] ? $::env(VT_MARGIN) : 20}]
set batch_size [expr {[info exists ::env(VT_BATCH)] ? $::env(VT_BATCH) : 8000}]
set max_slvt [expr {[info exists ::env(VT_MAX_SLVT)] ? $::env(VT_MAX_SLVT) : 25}]
set start_time [clock seconds]

# Read the slow, fast and typical corners with all three flavours
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
define_corners slow fast typ
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner tag} {slow SS fast FF typ TT} {
    set files [glob $lib_dir/asap7sc7p5t_*_{L,SL,R}VT_${tag}_nldm_2*.lib*]
    foreach file [lsort $files] {
        if {[string match *_250407.* $file]} {
            continue
        }
        read_liberty -corner $corner $file
    }
    foreach file $::env(ADDITIONAL_LIBS) {
        read_liberty -corner $corner $file
    }
}

# Load the database and the RVT masters
puts "Loading $db_file"
read_db $db_file
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set block [ord::get_db_block]

# Time the built tree in functional mode
set ::clock_tree_built 1
read_sdc $::env(SCRX_FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[grt::have_routes]} {
    puts "Estimating parasitics from the global routes"
    estimate_parasitics -global_routing
} else {
    puts "No global routes in the database, estimating parasitics from placement"
    estimate_parasitics -placement
}

proc flavour_counts {block} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc report_state {label block} {
    set counts [flavour_counts $block]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    foreach {vt name} {SL SLVT L LVT R RVT} {
        puts [format "%s %-4s %6d cells %6.2f%%" $label $name [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / $total}]]
    }
    foreach corner {slow fast} {
        puts [format "%s corner %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner]]
    }
    if {[catch {sta::design_power [sta::find_scene typ]} power]} {
        puts "$label leakage at TT not measured: $power"
    } else {
        puts "$label power at TT (internal switching leakage total, W): [lrange $power 0 3]"
        puts [format "%s leakage at TT %.4f mW, total %.4f mW" $label [expr {[lindex $power 2] * 1e3}] \
            [expr {[lindex $power 3] * 1e3}]]
    }
    return [expr {100.0 * [dict get $counts R] / $total}]
}

# Report the starting point
set start_rvt [report_state Before $block]
set setup_floor [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
set hold_floor_fast [expr {min(0.0, [sta::worst_slack -min -corner fast])}]
set hold_floor_slow [expr {min(0.0, [sta::worst_slack -min -corner slow])}]
puts [format "Floors: setup %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
    $setup_floor $hold_floor_fast $hold_floor_slow]

# Set aside the clock network, traced back from every clock pin of flops, gates and macros
set clock_insts {}
set seen_nets {}
set nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} {
        continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[dict exists $clock_insts [$driver getName]] || [[$driver getMaster] isBlock]} {
            continue
        }
        dict set clock_insts [$driver getName] 1

        # Follow a gate through its clock pin only, and a buffer or inverter through its input
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        set clock_inputs [lmap input $inputs {expr {[[$input getMTerm] getSigType] eq "CLOCK" ? $input : [continue]}}]
        if {[llength $clock_inputs]} {
            set inputs $clock_inputs
        }
        foreach input $inputs {
            lappend nets [$input getNet]
        }
    }
}
puts "[dict size $clock_insts] clock network cells left alone"

# Keep the XOR, XNOR and half adder cells in their flavour, because the RVT fast-corner library arranges their
# arcs differently from the slow one, and a session with both corners then times them at FF with SS arcs.
set kept_masters [expr {[info exists ::env(VT_KEEP_MASTERS)] ? $::env(VT_KEEP_MASTERS) : {XOR2* XNOR2* HAxp5*}}]

# Collect LVT and SLVT cells that have an RVT twin
set candidates {}
set total 0
set rvt 0
set fixed_flavour 0
set flops_left 0
set move_flops [expr {[info exists ::env(VT_FLOPS)] ? $::env(VT_FLOPS) : 0}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] \
        || ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $name -> stem vt]} {
        continue
    }
    incr total
    if {$vt eq "R"} {
        incr rvt
        continue
    }
    if {[dict exists $clock_insts [$inst getName]]} {
        continue
    }
    set kept 0
    foreach pattern $kept_masters {
        if {[string match $pattern $name]} {
            set kept 1
        }
    }
    if {$kept} {
        incr fixed_flavour
        continue
    }
    set twin [$db findMaster ${stem}R]
    if {$twin eq "NULL" || [sta::find_liberty_cell ${stem}R] eq "NULL"} {
        continue
    }
    # Leave flops alone unless asked, because their own setup and hold times change with the flavour.
    set pins {}
    set sequential 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set sequential 1
        }
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$sequential && !$move_flops} {
        incr flops_left
        continue
    }
    if {[llength $pins]} {
        dict set candidates [$inst getName] [list $inst $master $twin $pins]
    }
}
set goal [expr {int(ceil($target_pct / 100.0 * $total))}]
puts "$fixed_flavour XOR, XNOR and half adder cells keep their flavour, $flops_left flops left alone"
puts "[dict size $candidates] cells can move to RVT, $rvt of $total are RVT, $goal needed"

proc timing_met {} {
    upvar #0 setup_floor setup_floor hold_floor_fast hold_floor_fast hold_floor_slow hold_floor_slow
    return [expr {[sta::worst_slack -max -corner slow] >= $setup_floor
        && [sta::worst_slack -min -corner fast] >= $hold_floor_fast
        && [sta::worst_slack -min -corner slow] >= $hold_floor_slow}]
}

proc cell_slack {pins} {
    set slack 1e9
    foreach pin $pins {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

# Swap in batches by setup slack, highest first
set round 0
set tries [dict create]
while {$rvt < $goal} {
    incr round
    set ranked {}
    dict for {name entry} $candidates {
        set slack [cell_slack [lindex $entry 3]]
        if {$slack > $margin} {
            lappend ranked [list $name $slack]
        }
    }
    if {![llength $ranked]} {
        puts "Round $round: no cell left with more than $margin ps of setup slack"
        break
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set count [expr {min($batch_size, $goal - $rvt, [llength $ranked])}]
    set batch {}
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        set name [lindex $item 0]
        lassign [dict get $candidates $name] inst master twin pins
        $inst swapMaster $twin
        lappend batch $name
    }
    puts [format "Round %d: %d of %d eligible cells moved, slack %.1f to %.1f ps" $round $count \
        [llength $ranked] [lindex $ranked 0 1] [lindex $ranked [expr {$count - 1}] 1]]

    # Put back moved cells that now sit on failing paths, then the whole batch if timing still fails
    set kept $batch
    for {set pass 0} {$pass < 3 && ![timing_met]} {incr pass} {
        set failing {}
        set held {}
        foreach name $kept {
            lassign [dict get $candidates $name] inst master twin pins
            if {[cell_slack $pins] < max($setup_floor, 0.0)} {
                $inst swapMaster $master
                lappend failing $name
            } else {
                lappend held $name
            }
        }
        set kept $held
        puts [format "  pass %d: %d cells put back, setup %.1f ps, hold FF %.1f ps SS %.1f ps" $pass \
            [llength $failing] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
            [sta::worst_slack -min -corner slow]]
        foreach name $failing {
            dict incr tries $name
            if {[dict get $tries $name] >= 2} {
                dict unset candidates $name
            }
        }
    }
    if {![timing_met]} {
        puts "  timing still fails, putting back the whole batch"
        foreach name $kept {
            lassign [dict get $candidates $name] inst master twin pins
            $inst swapMaster $master
            dict unset candidates $name
        }
        set kept {}
    }
    foreach name $kept {
        dict unset candidates $name
    }
    incr rvt [llength $kept]
    puts [format "  %d cells kept, RVT now %.2f%%, %d s so far" [llength $kept] \
        [expr {100.0 * $rvt / $total}] [expr {[clock seconds] - $start_time}]]
    if {![llength $kept] && $round > 1} {
        set margin [expr {$margin * 2}]
        puts "  nothing kept, margin raised to $margin ps"
        if {$margin > 400} {
            break
        }
    }
}

# Report the result
set end_rvt [report_state After $block]
set counts [flavour_counts $block]
set slvt_pct [expr {100.0 * [dict get $counts SL] / [tcl::mathop::+ {*}[dict values $counts]]}]
puts [format "FIGURE rvt_pct %.2f" $end_rvt]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
puts "Run time [expr {[clock seconds] - $start_time}] s"

# Write the changed database
file mkdir [file dirname $out_file]
write_db $out_file
puts "Wrote $out_file"

set failures 0
if {![timing_met]} {
    puts "FAIL: setup or hold is worse than before the swap"
    incr failures
}
if {$end_rvt < $target_pct} {
    puts [format "FAIL: RVT share %.2f%% is under the target of %s%%" $end_rvt $target_pct]
    incr failures
}
if {$slvt_pct > $max_slvt} {
    puts [format "FAIL: SLVT share %.2f%% is over the limit of %s%%" $slvt_pct $max_slvt]
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS: RVT share reached with timing held"
