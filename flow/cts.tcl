# After the clock tree: macro clock pins, trunk layers, port budgets and repair

set_dont_use $::env(DONT_USE_CELLS)

# Macro clock pins
# The SRAM clock pins hang on the register tree one buffer stage above the leaves, so that they are
# clocked about a buffer delay early: their inputs need 50 ps of hold, which this earlier clock
# gives without hold buffers. Each macro gets its own buffer at its clock pins, fed from the same
# net as the nearest buffer that drives leaf buffers. Hung straight onto a net above the leaves, four SRAM clock
# pins (25 fF each) gave that net 250 ps of slew and the registers below it 150 ps of skew.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }
proc is_register {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }
proc output_net {inst} { [$inst findITerm Y] getNet }

# Buffers of the ungated clk tree, from the port down to the clock gates
set ungated {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend ungated $inst
            lappend next [output_net $inst]
        }
    }
    set nets $next
}

# Buffers one stage above the register leaves
set leaf_registers {}
foreach inst $ungated {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { dict set leaf_registers [$inst getName] 1; break }
    }
}
set upper {}
foreach inst $ungated {
    foreach iterm [[output_net $inst] getITerms] {
        if {[$iterm isInputSignal] && [dict exists $leaf_registers [[$iterm getInst] getName]]} {
            lappend upper [list {*}[centre [$inst getBBox]] $inst]
            break
        }
    }
}

set fed 0
set farthest 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
    }
    if {![llength $pins]} continue
    lassign [centre [[lindex $pins 0] getBBox]] x y
    set best ""
    foreach candidate $upper {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lindex $candidate 2]
            set best_distance $distance
        }
    }
    set master [[ord::get_db] findMaster [expr {[llength $pins] > 1 ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$fed]
    set net [odb::dbNet_create $block clknet_macro_$fed]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - 2 * $dbu - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set farthest [expr {max($farthest, $best_distance)}]
    incr fed
}
global_connect
puts "clock tree: $fed macros clocked one stage above the leaves, each within [expr {$farthest / $dbu}] um"

# Clock trunks
# Every clock net above the leaf buffers is routed on M6 and M7, and the leaf nets go where their
# pins need them.
set_routing_layers -signal M2-M7 -clock M6-M7

# Port budgets from the tree
# The constraints place the port delays at the registers' mean clock arrival once the tree is
# built, so they are read again now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup first, without threshold swaps, because the placement's repair already brought SLVT close
# to its share; then hold at the fast corner. Placement estimates read the lanes beside the keep-out
# about 60 ps better than the routed wires do, so setup is repaired with that much in hand.
repair_timing -setup -skip_vt_swap -repair_tns 100 -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
