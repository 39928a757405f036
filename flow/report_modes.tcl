# Setup and hold of a routed database in one mode at SS and FF, on extracted parasitics
#
# MODES_DB: the database; MODES_SDC: the mode's constraints; MODES_NAME: the mode's name for the report;
# MODES_SPEF: a SPEF to read instead of extracting (optional). Prints one TIMING line for each corner loaded, and,
# with MODES_SCAN_ENABLE=1 in a session of one corner (CORNERS, label MODES_CORNER_LABEL), the insertion delay and
# slew of the scan enable's buffer tree, which func holds by case analysis. Sign-off times the tree in the shift mode
# with the scan ports' 3.0 ns budget; this report fails when the insertion delay exceeds MODES_SCAN_EN_MAX_PS.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
set db_file $::env(MODES_DB)
if {![file isfile $db_file]} {
    fail "no database $db_file"
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(MODES_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

set spef [expr {[info exists ::env(MODES_SPEF)] ? $::env(MODES_SPEF) : ""}]
if {$spef eq ""} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        fail "$db_file holds no detailed wires"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(MODES_REPORT)].spef
    write_spef $spef
}
# One read for each corner, since a single read leaves the fast corner's hold off
set corners $::env(CORNERS)
foreach corner $corners {
    read_spef -corner $corner $spef
}

set mode $::env(MODES_NAME)
set report [open $::env(MODES_REPORT) w]
puts $report "# [file tail $db_file], mode $mode, extracted parasitics"
foreach {corner label} {slow SS fast FF} {
    if {$corner ni $corners} {
        continue
    }
    set line [format "TIMING %s %s setup_wns_ps %.2f setup_tns_ps %.2f hold_wns_ps %.2f hold_tns_ps %.2f" $mode $label \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $line
    puts $report $line
}

if {[info exists ::env(MODES_SCAN_ENABLE)] && $::env(MODES_SCAN_ENABLE)} {
    # Free scan_en and time its tree from the port, with no input delay: the arrival at each scan flop's SE pin is
    # the tree's insertion delay
    unset_case_analysis [get_ports scan_en]
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports scan_en]
    set se_pins {}
    foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
        lappend se_pins $iterm
    }
    # Walk the buffer tree to the loads
    set loads {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    # One corner is loaded (CORNERS), so the properties are that corner's
    set label $::env(MODES_CORNER_LABEL)
    set worst_arrival 0.0
    set worst_slew 0.0
    set worst_pin ""
    foreach name $loads {
        set pin [sta::find_pin $name]
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {[string is double -strict $arrival] && $arrival > $worst_arrival} {
                set worst_arrival $arrival
                set worst_pin $name
            }
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
            set worst_slew [expr {max($worst_slew, $slew)}]
        }
    }
    if {![llength $loads] || $worst_pin eq ""} {
        fail "no timed load found on the scan enable's tree"
    }
    set limit $::env(MODES_SCAN_EN_MAX_PS)
    set line [format "SCAN_EN %s loads %d insertion_ps %.1f max_ps %.1f slew_ps %.1f latest %s" $label \
        [llength $loads] $worst_arrival $limit $worst_slew $worst_pin]
    puts $line
    puts $report $line
    if {$worst_arrival > $limit} {
        close $report
        fail [format "the scan enable's tree takes %.1f ps at %s, more than %.1f" $worst_arrival $label $limit]
    }
}
close $report
