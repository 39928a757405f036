# Static drop estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

# Charge each register file 3 mW, because its view carries no power
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow
    }
}

# Feed each net over its M9 pins at the slow corner's supply
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
report_power -corner slow
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
        -voltage_file [file join $::env(REPORTS_DIR) ir_$net.csv]
}
