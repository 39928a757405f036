# Hand-off timing views

set db_file $::env(HANDOFF_DB)
set corners $::env(HANDOFF_CORNERS)
set output $::env(HANDOFF_OUTPUT)
set spef_file $::env(HANDOFF_DIR)/scrx.spef
set test_run [expr {[info exists ::env(HANDOFF_TEST)] && $::env(HANDOFF_TEST) == 1}]
if {![file exists $db_file]} {
    puts "FAIL: no database $db_file"
    exit 1
}

# Load the libraries of the named corners alone
source $::env(PLATFORM_TCL)
define_corners {*}$corners
foreach corner $corners {
    foreach lib_file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib_file
    }
}
puts "Corners $corners with [llength [get_libs *]] libraries:"
foreach lib [get_libs *] {
    puts "  [get_name $lib]"
}
read_db $db_file
set block [ord::get_db_block]

# Check that every cell with signal pins has a timing view
set untimed {}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    if {[llength [get_lib_cells -quiet */$name]]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend untimed $name
            break
        }
    }
}
if {[llength $untimed]} {
    puts "FAIL: no Liberty view for [join $untimed {, }]"
    exit 1
}
puts "[dict size $masters] masters, each with a Liberty view or without signal pins"

# Annotate the extracted parasitics
# Without detailed wires (a test run only) the wires are estimated, and no SPEF is read.
if {[file exists $spef_file]} {
    read_spef $spef_file
} elseif {$test_run} {
    source $::env(LAYER_PARASITICS_FILE)
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
} else {
    puts "FAIL: no parasitics $spef_file"
    exit 1
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the view
if {$::env(HANDOFF_VIEW) eq "model"} {
    write_timing_model -library_name [file rootname [file tail $output]] -cell_name scrx $output
} else {
    write_sdc -no_timestamp $output
}
puts "Wrote $output"
