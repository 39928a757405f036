# Constraints after the clock tree

# Read the constraints again with the tree built, so that the port delays count from the mean clock arrival
# and the extra setup uncertainty of the placement stage is dropped.
set ::clock_tree_built 1
read_sdc $::env(SCRX_SDC)

# Balance the gated branches, the leaf clusters and the port registers (flow/clock_balance.tcl)
source [file join [file dirname [info script]] clock_balance.tcl]

# Hang the register files' clock pins back on the tree
if {[info exists ::macro_clock_pins]} {
    source [file join [file dirname [info script]] macro_clock.tcl]
}

estimate_parasitics -placement
repair_design
repair_timing_helper -setup -hold
detailed_placement
global_connect
