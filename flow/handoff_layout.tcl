# Hand-off layout views

set db_file $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_DIR)
set test_run [expr {[info exists ::env(HANDOFF_TEST)] && $::env(HANDOFF_TEST) == 1}]
if {![file exists $db_file]} {
    puts "FAIL: no database $db_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "Writing the layout views of $db_file"

# Count the signal nets that carry detailed wires
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts "$routed_nets of $signal_nets signal nets have detailed wires"
if {!$routed_nets && !$test_run} {
    puts "FAIL: $db_file is not detail-routed, so no parasitics can be extracted"
    exit 1
}

# Drop the routing obstructions of the keep-out, which only steered the router, so that the abstract leaves it open.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
puts "Dropped [llength $obstructions] routing obstructions"

# Write the abstract
write_abstract_lef $out_dir/scrx_full.lef

# Keep obstructions on routing and cut layers only, and none over the supply pins, which would hide them.
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
}
puts "Supply pins on [dict keys $supply_layers]"
set stream [open $out_dir/scrx_full.lef]
set lines [split [read $stream] \n]
close $stream
set kept {}
set obstruction_layers {}
set in_obstructions 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set keep 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        set type [[$tech findLayer $name] getType]
        set keep [expr {$type in {ROUTING CUT} && ![dict exists $supply_layers $name]}]
        if {$keep} {
            dict set obstruction_layers $name 1
        }
    }
    if {$keep} {
        lappend kept $line
    }
}
set stream [open $out_dir/scrx.lef w]
puts -nonewline $stream [join $kept \n]
close $stream
file delete $out_dir/scrx_full.lef
puts "Wrote $out_dir/scrx.lef with obstructions on [lsort -dictionary [dict keys $obstruction_layers]]"

# Write the netlists, without physical-only cells and with supplies
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $out_dir/scrx.v
puts "Wrote $out_dir/scrx.v without [join [lsort [dict keys $physical]] {, }]"
write_verilog -include_pwr_gnd $out_dir/scrx_pg.v
puts "Wrote $out_dir/scrx_pg.v"

# Extract the routed layout
# The kit has one set of extraction rules, so one SPEF serves the slow and fast corners. Extraction leaves a
# capacitance table in the working directory, so it runs from the output folder.
if {$routed_nets} {
    cd $out_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/scrx.spef
    file delete scrx.totCap
    puts "Wrote $out_dir/scrx.spef"
} else {
    puts "No SPEF for a database without detailed wires"
}
