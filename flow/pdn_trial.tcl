# Supply grid trial on a routed database
#
# Builds the grid of flow/pdn.tcl again on a copy of a routed database, for changes above M7 that no signal wire
# meets, and writes the copy for sign-off's ir check. The grid below M8 comes out as before.

read_db $::env(TRIAL_DB)
set block [ord::get_db_block]

# Remove the supply wiring and pins
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}
puts "Trial: supply wiring removed"

# Build the grid again
source $::env(PDN_TCL)
pdngen
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
    }
}
write_db $::env(TRIAL_OUT)
puts "Trial: wrote $::env(TRIAL_OUT)"
