# After the clock tree: macro clock pins, trunk layers, port budgets and repair

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use $::env(DONT_USE_CELLS)

# Macro clock pins
# The SRAM clock pins hang on the register tree one buffer stage above the leaves, so that they are
# clocked about a buffer delay early: their inputs need 50 ps of hold, which this earlier clock
# gives without hold buffers. Each pin moves to the input net of the nearest leaf buffer that drives
# registers, and leaf buffers left without loads go.
proc drives_registers {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF|ICG)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [drives_registers $inst]} {
        lappend leaves [list {*}[centre [$inst getBBox]] $inst]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set moved 0
set removed 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} continue
        set old_net [$iterm getNet]
        if {$old_net eq "NULL"} continue
        lassign [centre [$iterm getBBox]] x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $leaf 2]
                set best_distance $distance
            }
        }
        set upper_net [[$best findITerm A] getNet]
        if {$upper_net eq $old_net} continue
        $iterm disconnect
        $iterm connect $upper_net
        incr moved
        foreach other [$old_net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            set loads 0
            foreach load [$old_net getITerms] { if {[$load isInputSignal]} { incr loads } }
            if {!$loads && [string match clkbuf_* [$driver getName]]} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old_net
                incr removed
            }
            break
        }
    }
}
puts "clock tree: $moved macro clock pins one stage above the leaves, $removed leaf buffers removed"

# Clock trunks
# Every clock net above the leaf buffers is routed on M6 and M7, and the leaf nets go where their
# pins need them.
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {[string match clknet_leaf_* [$net getName]]} continue
    set drives_leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set drives_leaf 1 }
    }
    if {!$drives_leaf} continue
    set_net_routing -layers M6-M7 [get_nets [$net getName]]
    incr trunks
}
puts "clock tree: $trunks trunk nets on M6-M7"

# Port budgets from the tree
# The constraints place the port delays at the registers' mean clock arrival once the tree is
# built, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup first, without threshold swaps, because the placement's repair already brought SLVT close
# to its share; then hold at the fast corner.
repair_timing -setup -skip_vt_swap -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
