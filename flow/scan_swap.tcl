# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

# Replace each DFFHQNx flop by its SDFHx twin of the same strength and Vt
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> strength vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 902 "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Give an unloaded output a net, so that the scan input can be tied to it
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }

    set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # Tie the scan input to the flop's own output until the chains are stitched.
    [$scan_flop findITerm SI] connect [dict get $nets QN]

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Report what is left without a scan twin
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        utl::warn FLW 903 "[$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "Scan swap: $swapped flops replaced by SDFH, $plain left without a twin"
