# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Time the routed design with the tree built and extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SCRX_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# Read the parasitics once for each corner, because one read leaves the fast corner's hold off
proc read_corner_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_corner_parasitics $::env(RESULTS_DIR)/eco_start.spef
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_before.rpt

# Note where every cell stands, to find the ones that the ECO moves or changes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set touched_nets [dict create]

remove_fillers
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Split tie nets: one tie cell beside each load
# Hierarchical synthesis left eight constant nets in the first half-bands with 420 loads on one tie cell each,
# which sign-off reads as a 2.4 ns slew.
set new_ties 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^TIE(HI|LO)} [$master getName]]} {
        continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 1} {
        continue
    }
    dict set touched_nets [$net getName] 1
    foreach load [lrange $loads 1 end] {
        set tie [odb::dbInst_create $block $master [$inst getName]_eco$new_ties]
        lassign [[$load getInst] getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block [$net getName]_eco$new_ties]
        $load disconnect
        $load connect $tie_net
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        dict set touched_nets [$tie_net getName] 1
        incr new_ties
    }
}
puts "Added $new_ties tie cells"

# Hold each scan output low in functional mode, as the RTL does, through a gate on scan_en and a port buffer
set scan_enable_net ""
set scan_enable [$block findBTerm scan_en]
foreach iterm [[$scan_enable getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} {
                set scan_enable_net [$output getNet]
            }
        }
    }
}
if {$scan_enable_net eq ""} {
    error "scan_en has no input buffer"
}
set and_cell [$db findMaster AND2x2_ASAP7_75t_L]
set port_cell [$db findMaster BUFx4_ASAP7_75t_L]
set gated 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    set gate [odb::dbInst_create $block $and_cell scan_out_gate_eco$gated]
    set buffer [odb::dbInst_create $block $port_cell scan_out_buffer_eco$gated]
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set gated_net [odb::dbNet_create $block scan_out_gated_eco$gated]
    set port_net [odb::dbNet_create $block scan_out_port_eco$gated]
    $bterm disconnect
    $bterm connect $port_net
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm Y] connect $gated_net
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    foreach touched [list $net $scan_enable_net $gated_net $port_net] {
        dict set touched_nets [$touched getName] 1
    }
    incr gated
}
puts "Gated $gated scan outputs"

# Buffer each other output port whose net also feeds logic
set buffer_cell [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ni {SIGNAL}} {
        continue
    }
    set net [$bterm getNet]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0} {
        continue
    }
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_cell port_buffer_eco$port_buffers]
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block port_net_eco$port_buffers]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    dict set touched_nets [$net getName] 1
    dict set touched_nets [$port_net getName] 1
    incr port_buffers
}
puts "Buffered $port_buffers output ports"
global_connect

# Repair the last setup and hold misses on the extracted parasitics, which new nets lack
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -setup_margin 0

# Legalize only what is new or changed
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        lassign [dict get $before [$inst getName]] x y master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# Reroute every net of a cell that is new, moved or resized
foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y master
        lassign [$inst getLocation] nx ny
        set changed [expr {$x != $nx || $y != $ny || [[$inst getMaster] getName] ne $master}]
    }
    if {$changed} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched_nets [$net getName] 1
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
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
puts "Rerouting $rerouted nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -verbose 1

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
read_corner_parasitics $::env(RESULTS_DIR)/eco_end.spef
puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_after.rpt

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
