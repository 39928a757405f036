# Vt recovery to RVT

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Check the inputs
set db_file [file normalize [setting VT_DB ""]]
set out_file [file normalize [setting VT_OUTPUT ""]]
if {![file isfile $db_file]} {
    fail "no database $db_file"
}
if {$out_file eq "" || [file dirname $out_file] eq [file dirname $db_file]} {
    fail "output $out_file must lie outside the input's own folder"
}
set target_pct [setting VT_TARGET_RVT 35]
set max_slvt [setting VT_MAX_SLVT 25]
foreach {name value} [list VT_TARGET_RVT $target_pct VT_MAX_SLVT $max_slvt] {
    if {![string is double -strict $value] || $value < 0 || $value > 100} {
        fail "$name is $value, not a share from 0 to 100%"
    }
}
set margin [setting VT_MARGIN 20]
set batch_size [setting VT_BATCH 8000]
set min_batch [setting VT_MIN_BATCH 250]
set time_limit [setting VT_TIME_LIMIT 1500]
set parasitics [setting VT_PARASITICS auto]
if {[lsearch -exact {auto extract global_routing placement} $parasitics] < 0} {
    fail "VT_PARASITICS is $parasitics, not auto, extract, global_routing or placement"
}
set start_time [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::start_time}] s"
}

# Read the slow, fast and typical corners with all three flavours
source $::env(PLATFORM_TCL)
define_corners slow fast typ
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Silence the warnings about the state-independent arcs of the RVT fast-corner XOR, XNOR and half adder cells,
# which the slow corner lacks. Those cells are kept out of the swap below.
suppress_message STA 1111
foreach {corner tag} {slow SS fast FF typ TT} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_{L,SL,R}VT_${tag}_nldm_2*.lib*]] {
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

# Choose the parasitics from what the database holds
if {$parasitics eq "auto"} {
    set parasitics placement
    if {[grt::have_routes]} {
        set parasitics global_routing
    }
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set parasitics extract
            break
        }
    }
}
# A routed database is timed on its own run's SPEF, since extract_parasitics drops the router's patches from the
# database that this script writes, and the swap changes no wire
set start_spef [setting VT_SPEF ""]
if {$parasitics eq "extract"} {
    if {$start_spef eq "" || ![file isfile $start_spef]} {
        fail "a routed database needs VT_SPEF, the extracted parasitics of its own run"
    }
    set spef_file $start_spef
}
proc annotate_parasitics {} {
    upvar #0 parasitics parasitics spef_file spef_file
    switch $parasitics {
        extract {
            foreach corner {slow fast typ} {
                read_spef -corner $corner $spef_file
            }
        }
        global_routing {
            estimate_parasitics -global_routing
        }
        placement {
            estimate_parasitics -placement
        }
    }
}
puts "Parasitics from $parasitics ([elapsed])"
annotate_parasitics
report_parasitic_annotation

proc is_standard {master} {
    return [expr {[lsearch -exact {CORE CORE_TIEHIGH CORE_TIELOW} [$master getType]] >= 0}]
}

proc flavour_counts {{what count}} {
    set counts [dict create SL 0 L 0 R 0 other 0]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_standard $master]} {
            continue
        }
        set amount [expr {$what eq "area" ? double([$master getWidth]) * [$master getHeight] / $dbu / $dbu : 1}]
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
            dict set counts $vt [expr {[dict get $counts $vt] + $amount}]
        } else {
            dict set counts other [expr {[dict get $counts other] + $amount}]
        }
    }
    return $counts
}

proc share {counts vt} {
    return [expr {100.0 * [dict get $counts $vt] / [tcl::mathop::+ {*}[dict values $counts]]}]
}

proc report_state {label} {
    set counts [flavour_counts]
    set areas [flavour_counts area]
    foreach {vt name} {SL SLVT L LVT R RVT} {
        puts [format "%s %-4s %6d cells %6.2f%%, %9.2f um2 %6.2f%% of standard-cell area" $label $name \
            [dict get $counts $vt] [share $counts $vt] [dict get $areas $vt] [share $areas $vt]]
    }
    foreach corner {slow fast typ} {
        puts [format "%s corner %-4s setup WNS %7.2f ps TNS %9.2f ps, hold WNS %7.2f ps TNS %9.2f ps" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    if {[catch {sta::design_power [sta::find_scene typ]} power]} {
        puts "$label leakage at TT not measured: $power"
        return
    }
    puts [format "%s leakage at TT %.4f mW, total power %.2f mW" $label [expr {[lindex $power 2] * 1e3}] \
        [expr {[lindex $power 3] * 1e3}]]
    # The register files have one typical view, read at every corner, so their share of the leakage is an estimate
    set macro_leakage 0.0
    set macros 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[catch {sta::instance_power [sta::find_instance [$inst getName]] [sta::find_scene typ]} inst_power]} {
            puts "$label leakage of [$inst getName] not measured: $inst_power"
            return
        }
        set macro_leakage [expr {$macro_leakage + [lindex $inst_power 2]}]
        incr macros
    }
    puts [format "%s leakage at TT of the %d register files (typical-only view, an estimate) %.4f mW, standard cells %.4f mW" \
        $label $macros [expr {$macro_leakage * 1e3}] [expr {([lindex $power 2] - $macro_leakage) * 1e3}]]
}

# Report the starting point
puts "Baseline timed after [elapsed]"
report_state Before
set setup_floor [expr {min(0.0, [sta::worst_slack -max -corner slow])}]
set hold_floor_fast [expr {min(0.0, [sta::worst_slack -min -corner fast])}]
set hold_floor_slow [expr {min(0.0, [sta::worst_slack -min -corner slow])}]
foreach {check floor} [list "setup at SS" $setup_floor "hold at FF" $hold_floor_fast "hold at SS" $hold_floor_slow] {
    if {$floor < 0} {
        puts [format "Rule for %s: the baseline fails by %.2f ps, so a batch may not make it worse" $check $floor]
    } else {
        puts "Rule for $check: worst slack must stay at 0 ps or above"
    }
}

# Keep XOR, XNOR and half adder cells in their flavour. A session with all three corners times them at FF with
# the SS cell's state-dependent arcs only and drops the FF library's own state-independent arc, which is faster
# for one input edge of XOR and XNOR (XOR2x1 A fall to Y fall 11.4 ps instead of 21.8 ps), so hold at FF read
# here would be optimistic against the FF library on its own.
set kept_masters [setting VT_KEEP_MASTERS {XOR2* XNOR2* HAxp5*}]

# Collect LVT and SLVT cells with an RVT twin
# Leave every cell with a pin on a clock network alone: tree buffers, dummy loads, gates and flops. Their pin
# capacitance sets the tree's skew, which would then no longer match the tree that was built.
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getId] 1
}
set candidates [dict create]
set slew_guard [setting VT_SLEW_GUARD 250]
set steep_count 0
set total 0
set rvt 0
set clocked 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_standard $master] || ![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} [$master getName] -> stem vt]} {
        continue
    }
    incr total
    if {$vt eq "R"} {
        incr rvt
        continue
    }
    if {[$inst isDoNotTouch] || [$db findMaster ${stem}R] eq "NULL" || [sta::find_liberty_cell ${stem}R] eq "NULL"} {
        continue
    }
    if {[llength [lmap pattern $kept_masters {expr {[string match $pattern [$master getName]] ? 1 : [continue]}}]]} {
        incr kept
        continue
    }
    set outputs {}
    set on_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} {
            continue
        }
        if {[dict exists $clock_nets [[$iterm getNet] getId]]} {
            set on_clock 1
            break
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$on_clock} {
        incr clocked
        continue
    }
    # Leave a driver whose slew is already near the limit, since its RVT twin drives more weakly
    set steep 0
    foreach pin $outputs {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $slew_guard} {
            set steep 1
        }
    }
    if {$steep} {
        incr steep_count
        continue
    }
    dict set candidates [$inst getName] [list [$master getName] ${stem}R $outputs]
}
set goal [expr {int(ceil($target_pct / 100.0 * $total))}]
puts "$clocked cells on the clock network, $kept XOR, XNOR and half adder cells and $steep_count drivers over $slew_guard ps of slew left alone"
puts "[dict size $candidates] cells can move to RVT, $rvt of $total are RVT, $goal needed ([elapsed])"

proc timing_met {} {
    upvar #0 setup_floor setup_floor hold_floor_fast hold_floor_fast hold_floor_slow hold_floor_slow
    refresh
    return [expr {[sta::worst_slack -max -corner slow] >= $setup_floor
        && [sta::worst_slack -min -corner fast] >= $hold_floor_fast
        && [sta::worst_slack -min -corner slow] >= $hold_floor_slow}]
}

proc timing_line {} {
    return [format "setup SS %.2f ps, hold FF %.2f ps, hold SS %.2f ps" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}

# Swap masters through STA
# A swap drops the reduced parasitics of the cell's output net. Extracted nets keep their RC network and are
# reduced again, but estimated nets have none, and estimating single nets gives other values than the full
# estimate. Estimated parasitics are therefore made again for the whole design before timing is read.
set stale 0
proc swap {names index} {
    upvar #0 candidates candidates stale stale
    foreach name $names {
        set entry [dict get $candidates $name]
        if {![replace_cell $name [lindex $entry $index]]} {
            fail "$name cannot take [lindex $entry $index], its ports differ"
        }
    }
    set stale 1
}

proc refresh {} {
    upvar #0 stale stale parasitics parasitics
    if {$stale && $parasitics ne "extract"} {
        annotate_parasitics
    }
    set stale 0
}

proc try_batch {names depth} {
    upvar #0 candidates candidates rvt rvt goal goal min_batch min_batch time_limit time_limit
    set count [llength $names]
    swap $names 1
    set indent [string repeat "  " $depth]
    if {[timing_met]} {
        foreach name $names {
            dict unset candidates $name
        }
        incr rvt $count
        puts "$indent  kept $count cells, [timing_line], RVT now $rvt ([elapsed])"
        return
    }
    puts "$indent  $count cells fail, [timing_line], undone"
    swap $names 0
    if {$count <= $min_batch} {
        foreach name $names {
            dict unset candidates $name
        }
        puts "$indent  $count cells left in their flavour"
        return
    }
    set half [expr {$count / 2}]
    foreach part [list [lrange $names 0 [expr {$half - 1}]] [lrange $names $half end]] {
        if {$rvt >= $goal || [clock seconds] - $::start_time > $time_limit} {
            return
        }
        try_batch $part [expr {$depth + 1}]
    }
}

# Swap in batches by setup slack at SS, highest first, halving a batch that fails
set round 0
set stop_reason "target reached"
while {$rvt < $goal} {
    if {[clock seconds] - $start_time > $time_limit} {
        set stop_reason "time limit of $time_limit s reached"
        break
    }
    incr round
    refresh
    set ranked {}
    dict for {name entry} $candidates {
        set slack 1e30
        foreach pin [lindex $entry 2] {
            set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        if {$slack > $margin} {
            lappend ranked [list $name $slack]
        }
    }
    if {![llength $ranked]} {
        set stop_reason "no cell left with more than $margin ps of setup slack"
        break
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set count [expr {min($batch_size, $goal - $rvt, [llength $ranked])}]
    set slacks [lmap index [list 0 [expr {$count - 1}]] {
        expr {[lindex $ranked $index 1] > 1e29 ? "unconstrained" : [format "%.1f ps" [lindex $ranked $index 1]]}
    }]
    puts [format "Round %d: %d of %d eligible cells, slack %s to %s (%s)" $round $count [llength $ranked] \
        {*}$slacks [elapsed]]
    try_batch [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 0}] 0
}
puts "Swapping stopped: $stop_reason ([elapsed])"
refresh
puts "Timing after the last swap: [timing_line]"

# Time the result again from scratch
annotate_parasitics
sta::delays_invalid
report_state After
set counts [flavour_counts]
set end_rvt [share $counts R]
set slvt_pct [share $counts SL]
puts [format "FIGURE rvt_pct %.2f" $end_rvt]
puts [format "FIGURE slvt_pct %.2f" $slvt_pct]
puts "Run time [elapsed]"

# Write the changed database
file mkdir [file dirname $out_file]
write_db $out_file
puts "Wrote $out_file"

set failures 0
if {![timing_met]} {
    puts "FAIL: [timing_line] is worse than the rule allows"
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
puts [format "PASS: RVT %.2f%% (target %s%%), SLVT %.2f%% (limit %s%%), %s" $end_rvt $target_pct $slvt_pct $max_slvt \
    [timing_line]]
