# Register file clock pins off the tree builder

# Take the macros' clock pins off their nets before the tree is built, because the builder gives them a tree of
# their own that arrives level with the flops. post_cts.tcl hangs them back on the register tree ahead of the flops.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
puts "Took [llength $::macro_clock_pins] macro clock pins off the tree"
