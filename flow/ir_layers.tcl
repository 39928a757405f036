# Static drop by layer
#
# Solves one supply net of a routed database with the power of sign-off's instances.tsv and the feed points of
# IR_SOURCES, with the layers of IR_IDEAL made ideal. Sign-off's own ir files hold only the cells' pins, so the fall
# of the worst drop with one layer ideal shows how much of it that layer carries. Layer resistances are those that
# sign-off prints (ohm a square, ohm a cut).

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(IR_NET)
set net [$block findNet $net_name]
set out $::env(IR_OUT)
file mkdir $out

# Set layer resistances
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2
          M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
# Make the layers of IR_IDEAL ideal, to see how much of the drop they carry
set ideal [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
dict for {layer value} $ohms {
    if {$layer in $ideal} {
        set value 1e-6
    }
    [$tech findLayer $layer] setResistance $value
}
puts "IR: ideal layers {$ideal}"

# Set the supply voltages
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    }
    if {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}

# Read instance power, with each macro's added share
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : 3.0}]
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set total 0.0
set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage watts
    if {![dict exists $by_name $name]} {
        error "no instance $name"
    }
    set inst [dict get $by_name $name]
    if {[string match fakeregfile* $cell]} {
        set watts [expr {$watts + $macro_mw * 1e-3}]
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
}
close $table
puts [format "IR: %.2f mW of instance power read" [expr {$total * 1e3}]]

# Feed the net at its sources only: the block pins become plain wires
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set count 0
foreach {x y} $::env(IR_SOURCES) {
    set dbu 1000
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
        [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
    incr count
}
$pin setPlacementStatus FIRM
puts "IR: $count feed points on M9"

analyze_power_grid -net $net_name -voltage_file $out/$net_name.pins.csv
