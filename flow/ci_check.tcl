# Placed design check for CI

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "Checking [file tail $::env(CHECK_DB)]"

# Read the mode's constraints and keep what STA warns about them
set sdc $::env(CHECK_SDC)
set log [file join $::env(LOG_DIR) ci_[file rootname [file tail $sdc]].sdc.log]
puts "Constraints [file tail $sdc]"
tee -file $log -variable messages [list read_sdc $sdc]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|matches? nothing|no match)} $messages]
if {$unmatched} {
    fail "$unmatched names in [file tail $sdc] match nothing (see $log)"
}
puts "  $unmatched names that match nothing"

# Check that every endpoint and port is constrained
# Shift skips this, because OpenSTA passes no edge through a clock gate whose test enable is held at 1.
if {$::env(CHECK_ENDPOINTS)} {
    estimate_parasitics -placement
    set report [file join $::env(LOG_DIR) ci_[file rootname [file tail $sdc]].check_setup.log]
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops > $report
    set stream [open $report]
    set text [string trim [read $stream]]
    close $stream
    if {$text ne ""} {
        puts [join [lrange [split $text \n] 0 20] \n]
        fail "check_setup reports problems in [file tail $sdc] (see $report)"
    } else {
        puts "  check_setup clean"
    }
}

# Check that every supply pin is on its net
puts "Supplies"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
        fail "$net_name has no grid"
        continue
    }
    if {[$block findBTerm $net_name] eq "NULL"} {
        fail "$net_name has no block pin"
    }
}
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            incr open_pins
            if {$open_pins <= 5} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            }
        }
    }
}
puts "  $open_pins supply pins off their nets"

# Check the grid reaches every fixed instance, macros and taps
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning -error_file [file join $::env(LOG_DIR) ci_grid_$net_name.rpt]} message]} {
        fail "$net_name grid: $message"
    }
}

if {$failures} {
    puts "CI check: $failures failures"
    exit 1
}
puts "CI check: pass"
