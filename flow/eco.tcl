# Routed-database ECO
#
# A round on a copy of a routed database: time it on the start run's extracted parasitics (ECO_SPEF, read once for
# each corner), make the edits of ECO_EDIT (a script of its own), legalize only new and resized cells with every
# unchanged cell LOCKED, destroy the wires of every net with a pin on a new, moved or resized cell, give those nets
# guides by an incremental global route, lay the detailed route with the flow's own arguments (for the patch's nets
# alone, with every net again from its guides as the fallback, or that alone: ECO_ROUTE), fill, and time the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_edit $::env(ECO_EDIT)
if {![file exists $::eco_edit]} {
    error "no ECO edit script $::eco_edit"
}

# Time the routed design with the tree built and extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SCRX_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Read the parasitics once for each corner, because one read leaves the fast corner's hold off
proc ::eco_read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Time on the start run's own extraction. Extracting in this session would drop the router's patches from every
# routed net, and the detailed route then reads each lost patch as a violation (runs/r17).
if {![file exists $::env(ECO_SPEF)]} {
    error "ECO: no parasitics $::env(ECO_SPEF) of the start run"
}
::eco_read_parasitics $::env(ECO_SPEF)
puts "ECO: before the edits"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note where every cell stands and what it is, to find the ones that the edits add, move or change
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
}
set ::eco_touched_nets [dict create]

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
puts "ECO: edits from $::eco_edit"
source $::eco_edit

# Legalize only what is new or changed: every unchanged cell is LOCKED around the placer
set locked 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $before [$inst getName]] x y master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            incr locked
        }
    }
}
puts "ECO: $locked unchanged cells locked for detailed placement"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Destroy the wires of every net with a pin on a cell that is new, moved or resized, and of every net that an edit
# named in ::eco_touched_nets
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] in {CORE_SPACER}} {
        continue
    }
    if {![dict exists $before $name]} {
        incr added
        set changed 1
    } else {
        lassign [dict get $before $name] x y master
        lassign [$inst getLocation] nx ny
        set was_moved [expr {$x != $nx || $y != $ny}]
        set was_resized [expr {[[$inst getMaster] getName] ne $master}]
        incr moved $was_moved
        incr resized $was_resized
        set changed [expr {$was_moved || $was_resized}]
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set ::eco_touched_nets [$net getName] 1
            }
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted 0
foreach name [dict keys $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved; $rerouted nets to reroute"
utl::metric_int "eco__added" $added
utl::metric_int "eco__resized" $resized
utl::metric_int "eco__rerouted_nets" $rerouted

if {$rerouted == 0} {
    puts "ECO: no net to reroute, so no routing"
} else {
    global_route -end_incremental

    # The flow's own detailed-route arguments
    set drt_args ""
    append_env_var drt_args dbProcessNode -db_process_node 1
    append_env_var drt_args OR_SEED -or_seed 1
    append_env_var drt_args OR_K -or_k 1
    append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    if {[env_var_exists_and_non_empty ECO_DRT_ARGS]} {
        append drt_args " $::env(ECO_DRT_ARGS)"
    }
    set ::eco_drt_args $drt_args

    # Run the router once; return whether it ended, its message, its time and the violations that it reported
    proc ::eco_route {label} {
        set report $::env(REPORTS_DIR)/5_route_drc_eco_$label.rpt
        file delete -force $report
        set block [ord::get_db_block]
        set routed_nets 0
        set open_nets 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[$net getWire] ne "NULL"} {
                incr routed_nets
            } else {
                incr open_nets
            }
        }
        puts "ECO: $label route, $routed_nets signal nets keep their wires, $open_nets have none"
        set start [clock seconds]
        # The router's error leaves only its code ("DRT-1231") as the Tcl result; the pin that it names is in the
        # message text, so the router's output is also kept in a string and searched for it
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
            -verbose 1 {*}$::eco_drt_args} message]
        set output [utl::teeStringEnd]
        if {$failed && [regexp {Pin (\S+) does not have access point} $output line]} {
            set message "$message: $line"
        }
        set seconds [expr {[clock seconds] - $start}]
        set violations 0
        if {[file exists $report]} {
            set channel [open $report]
            set violations [regexp -all -line {^\s*violation type} [read $channel]]
            close $channel
        }
        puts "ECO: $label route took $seconds s, [expr {$failed ? "stopped: $message" : "ended"}], $violations violations"
        utl::metric_int "eco__route_${label}_seconds" $seconds
        return [list [expr {!$failed && [design_is_routed]}] $message $seconds $violations]
    }

    proc ::eco_clear_guides {keep} {
        set cleared 0
        foreach net [[ord::get_db_block] getNets] {
            if {![dict exists $keep [$net getName]] && [llength [$net getGuides]] > 0} {
                $net clearGuides
                incr cleared
            }
        }
        return $cleared
    }

    # ECO_ROUTE incremental (full is the default, runs/r26): keep the wires of every untouched net and drop its guides, so that only
    # the patch's nets reach the router. A pin without an access point on an untouched net (DRT-1231, runs/r17) puts
    # that net's guides back and its wire away for another try, up to three. If the route still stops or leaves a
    # violation, every wire is destroyed and every guide put back, and the whole design is routed again (ECO_ROUTE
    # full does that from the start).
    set route_mode [expr {[env_var_exists_and_non_empty ECO_ROUTE] ? $::env(ECO_ROUTE) : "full"}]
    if {$route_mode ni {full incremental}} {
        error "ECO: ECO_ROUTE is $route_mode, not full or incremental"
    }
    set guides $::env(RESULTS_DIR)/eco_guides.txt
    write_guides $guides
    set done 0
    if {$route_mode eq "incremental"} {
        # A script error in the incremental tries also ends in the full route
        if {[catch {
            set keep $::eco_touched_nets
            for {set attempt 1} {$attempt <= 3 && !$done} {incr attempt} {
                puts "ECO: incremental route, guides dropped from [::eco_clear_guides $keep] nets that keep their wires"
                lassign [::eco_route incremental$attempt] ended message seconds violations
                if {$ended && $violations == 0} {
                    set done 1
                    break
                }
                if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
                    puts "ECO: incremental$attempt route left no pin without an access point to retry on ($message)"
                    break
                }
                # The router prints the database's name, whose brackets may or may not carry backslashes
                set inst_name [join [lrange [split $pin /] 0 end-1] /]
                set inst [$block findInst $inst_name]
                if {$inst eq "NULL"} {
                    set inst [$block findInst [string map {\\ {}} $inst_name]]
                }
                set net NULL
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [lindex [split $pin /] end]]
                    if {$iterm ne "NULL"} {
                        set net [$iterm getNet]
                    }
                }
                if {$net eq "NULL"} {
                    puts "ECO: pin $pin of the router's message not found"
                    break
                }
                puts "ECO: DRT-1231 on [$net getName], an untouched net: its wire goes and its guides come back"
                dict set keep [$net getName] 1
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                foreach other [$block getNets] {
                    $other clearGuides
                }
                read_guides $guides
            }
        } message]} {
            puts "ECO: the incremental route stopped on: $message"
            set done 0
        }
    }
    if {!$done} {
        if {$route_mode eq "incremental"} {
            puts "ECO: the incremental route did not close, so every net is routed again"
        }
        foreach net [$block getNets] {
            $net clearGuides
        }
        read_guides $guides
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "ECO: full route, wires destroyed on $destroyed nets, every guide kept"
        lassign [::eco_route full] ended message seconds violations
        if {!$ended} {
            error "ECO: the full route stopped or left nets unrouted: $message"
        }
    }
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
::eco_read_parasitics $::env(RESULTS_DIR)/eco_end.spef
puts "ECO: after the route"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_after.rpt
