# Before the clock tree

# The SRAM clock pins leave the clock net, so that the tree builder balances the registers alone
# and builds no tree of its own for the macros. The hook after the tree joins them again.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins left out of the tree"
