# Power by group

# Read the database and sign-off's instance power
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set tsv $::env(POWER_TSV)
if {![file exists $tsv]} {
    puts "FAIL: no instance power file $tsv"
    exit 1
}
set channel [open $tsv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
puts "Grouping [expr {[llength $lines] - 1}] instances of $tsv by the cells of $::env(POWER_DB)"

# Find the instance, total and leakage columns by their headers
set header [split [lindex $lines 0] "\t"]
set name_column -1
set total_column -1
set leakage_column -1
for {set i 0} {$i < [llength $header]} {incr i} {
    set title [string tolower [lindex $header $i]]
    if {$name_column < 0 && [regexp {inst|name} $title]} {
        set name_column $i
    } elseif {[regexp {total} $title]} {
        set total_column $i
    } elseif {[regexp {leak} $title]} {
        set leakage_column $i
    }
}
# Without a "total" column, the last column that names power or watts
if {$total_column < 0} {
    for {set i 0} {$i < [llength $header]} {incr i} {
        if {[regexp {power|watt|^w$|^mw$} [string tolower [lindex $header $i]]]} {
            set total_column $i
        }
    }
}
if {$name_column < 0 || $total_column < 0} {
    puts "FAIL: header not understood: [lindex $lines 0]"
    exit 1
}
# Sign-off writes watts (flow/ir_layers.tcl reads the same file as watts and matched sign-off's drop); a unit in
# the header, such as "(mW)", overrides that
set scale 1e3
if {[regexp {\((\w+)\)} [lindex $header $total_column] -> unit]} {
    set scale [dict get {W 1e3 mW 1.0 uW 1e-3 nW 1e-6} $unit]
}
puts "Columns: instance '[lindex $header $name_column]', total '[lindex $header $total_column]'\
    (scaled by $scale to mW), leakage '[expr {$leakage_column < 0 ? "none" : [lindex $header $leakage_column]}]'"

# Classify each instance
proc group_of {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        return "Register files"
    }
    if {[string match ICG* [$master getName]]} {
        return "Clock gates"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            if {[string match clock_delay_* $name]} {
                return "Clock delay stages"
            }
            if {[regexp {^clock_(feeder|root|tap_|macro_)} $name]} {
                return "Clock trunk, taps and macro branches"
            }
            return "Clock local trees"
        }
    }
    if {[regexp {^(clkbuf|clkload|clkinv)} $name]} {
        return "Clock local trees"
    }
    if {[string match hold* $name]} {
        return "Hold buffers"
    }
    if {[$master isSequential]} {
        return "Registers"
    }
    return "Logic"
}

set totals [dict create]
set unread 0
foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    set name [lindex $fields $name_column]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        # Sign-off writes bus bits plainly, the database keeps them escaped
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || ![string is double -strict [lindex $fields $total_column]]} {
        incr unread
        if {$unread <= 5} {
            puts "Not matched: $line"
        }
        continue
    }
    set group [group_of $inst]
    set leakage [expr {$leakage_column < 0 ? 0.0 : [lindex $fields $leakage_column]}]
    dict update totals $group entry {
        lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count power leak
        set entry [list [expr {$count + 1}] [expr {$power + $scale * [lindex $fields $total_column]}] \
            [expr {$leak + $scale * $leakage}]]
    }
}
if {$unread} {
    puts "FAIL: $unread lines of $tsv not matched to an instance"
    exit 1
}

# Report
set sum 0.0
puts [format "%-40s %8s %12s %14s" Group Cells "Power (mW)" "Leakage (mW)"]
foreach group [lsort [dict keys $totals]] {
    lassign [dict get $totals $group] count power leak
    set sum [expr {$sum + $power}]
    puts [format "%-40s %8d %12.3f %14.4f" $group $count $power $leak]
}
set clock 0.0
foreach group [dict keys $totals] {
    if {[string match Clock* $group]} {
        set clock [expr {$clock + [lindex [dict get $totals $group] 1]}]
    }
}
puts [format "%-40s %8s %12.3f" Total "" $sum]
puts [format "FIGURE clock_network_power_mw %.3f" $clock]
puts [format "FIGURE instance_power_mw %.3f" $sum]
