# Net names apart from instance names

# A net named like an instance stops Yosys reading the written netlist. Run c1 was built while the register files'
# tap buffers and their output nets shared names, so this renames such nets in a routed database, writes it before
# extraction (which drops the router's patches), then writes its SPEF again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FIX_DB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        puts "Renamed net $name to ${name}_net"
        incr renamed
    }
}
puts "Renamed $renamed nets"
write_db $::env(FIX_OUTPUT)

source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file rootname $::env(FIX_OUTPUT)].spef
