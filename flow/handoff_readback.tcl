# Hand-off views read back as a macro

# Read the block's LEF and one Liberty model (HANDOFF_LIB) into an otherwise empty top, place the block, and time
# its arcs there, as the chip's flow will first see them.
proc fail {message} {
    puts "FAIL: $message"
    exit 1
}
set dir $::env(HANDOFF_DIR)
set lib $::env(HANDOFF_LIB)
foreach file [list $dir/scrx.lef $lib] {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "no view $file"
    }
}

# Libraries and abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $dir/scrx.lef
read_liberty $lib
set master [[ord::get_db] findMaster scrx]
if {$master eq "NULL"} {
    fail "scrx.lef holds no macro scrx"
}
set cell [sta::find_liberty_cell scrx]
if {$cell eq "NULL" || $cell eq ""} {
    fail "[file tail $lib] holds no cell scrx"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "LEF: macro scrx %.3f x %.3f um, class %s, %d pins" [expr {[$master getWidth] / double($dbu)}] \
    [expr {[$master getHeight] / double($dbu)}] [$master getType] [llength [$master getMTerms]]]

# Write a top with one instance and a port for every signal pin of the block
set ports {}
set connections {}
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    lappend signal_pins $name
}
set buses [dict create]
foreach name $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}
set verilog [file join $::env(HANDOFF_WORK) readback_top.v]
file mkdir [file dirname $verilog]
set out [open $verilog w]
set declarations {}
dict for {base indices} $buses {
    set direction [string tolower [[$master findMTerm [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]] getIoType]]
    set width [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:0\] " : ""}]
    lappend declarations "  $direction $width$base"
    lappend connections "    .$base\($base\)"
}
puts $out "module readback_top (\n[join [dict keys $buses] ,\n]\n);\n[join $declarations ";\n"];\n  scrx u_block (\n[join $connections ,\n]\n  );\nendmodule"
close $out
read_verilog $verilog
link_design readback_top

# Floorplan the empty top around the block and place it
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + 40}] [expr {$height + 40}]] \
    -core_area [list 10 10 [expr {$width + 30}] [expr {$height + 30}]] -site $::env(PLACE_SITE)
set inst [[ord::get_db_block] findInst u_block]
$inst setLocation [expr {round(20 * $dbu)}] [expr {round(20 * $dbu)}]
$inst setPlacementStatus FIRM
puts "Top: [llength [[ord::get_db_block] getInsts]] instance, [llength [[ord::get_db_block] getBTerms]] ports"

# Time the block's arcs from the Liberty model
create_clock -name clk -period 1000 [get_ports clk]

# The model carries the block's tree as clock-tree-path arcs, which a propagated clock applies on both sides
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set missing {}
foreach name $signal_pins {
    if {[catch {$cell find_liberty_port $name} port] || $port eq "NULL" || $port eq ""} {
        lappend missing $name
    }
}
puts "Liberty: [file tail $lib], cell scrx, area [get_property [get_lib_cells */scrx] area] um2,\
    [expr {[llength $signal_pins] - [llength $missing]}] of [llength $signal_pins] LEF signal pins found"
if {[llength $missing]} {
    fail "the Liberty cell lacks [llength $missing] pins of the LEF macro: [lrange $missing 0 9]"
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_pins u_block/out_tvalid] -format full
report_checks -path_delay min -through [get_pins u_block/cap_tvalid] -format full
puts "PASS: [file tail $lib] and scrx.lef read back as a macro"
