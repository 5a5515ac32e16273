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

# The buffer that now also drives macro buffers can be a small one chosen for its leaf buffers alone:
# a BUFx2 left with four macro buffers 45 um away gave their inputs 150 ps of slew at SS. Every such
# driver gets at least a BUFx12f.
set feeders 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "" || $driver eq "NULL"} continue
    set feeder [$driver getInst]
    if {[regexp {^BUFx([0-9]+)} [[$feeder getMaster] getName] -> drive] && $drive < 12} {
        $feeder swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        incr feeders
    }
}
puts "clock tree: $feeders buffers that feed macro buffers sized up to BUFx12f"

# Leaf buffers amid their registers
# Leaf buffers can stand at the edge of their registers: in the hub one stood 35 um from the centre
# of its 57 registers, and the farthest of them got 70 ps of clock slew at TT against the kit's
# 60 ps. A leaf buffer more than 10 um from the centre of the registers it drives is put on the
# nearest site to that centre clear of fixed cells and blockages (the legalizer alone sends a moved
# cell back where it stood), held there while the cells under it give way, and marked dont-touch.
# The setup repair after the tree may still move a tree buffer back for the skew it gives: that
# hub buffer ended 33 um off again in a trial with the tree of the first routed design, so the
# slew limit at the registers that the tree builder is given (tools/tools.mk) does most of the
# work. A leaf buffer whose farthest register is over 35 um away drives with at least a BUFx12f.
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::rows_by_y {}
foreach row [$block getRows] { dict lappend ::rows_by_y [[$row getBBox] yMin] $row }
set ::row_ys [lsort -integer [dict keys $::rows_by_y]]
set ::obstacles {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend ::obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] { lappend ::obstacles [$blockage getBBox] }
proc clear_of {x0 y0 x1 y1} {
    foreach box $::obstacles {
        if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { return 0 }
    }
    return 1
}
proc free_site {master cx cy} {
    set dbu [[ord::get_db_block] getDefUnits]
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach y $::row_ys {
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy > 20 * $dbu} continue
        foreach row [dict get $::rows_by_y $y] {
            set x0 [[$row getBBox] xMin]
            set x1 [[$row getBBox] xMax]
            set k [expr {round(($cx - $width / 2.0 - $x0) / $::site_width)}]
            foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24} {
                set x [expr {$x0 + ($k + $step) * $::site_width}]
                if {$x < $x0 || $x + $width > $x1} continue
                if {![clear_of $x $y [expr {$x + $width}] [expr {$y + $height}]]} continue
                set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
                break
            }
        }
    }
    return $best
}
set moved 0
set sized 0
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} { lappend sinks [centre [[$iterm getInst] getBBox]] }
    }
    if {[llength $sinks] < 2} continue
    set sx 0
    set sy 0
    foreach sink $sinks { set sx [expr {$sx + [lindex $sink 0]}]; set sy [expr {$sy + [lindex $sink 1]}] }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    lassign [centre [$inst getBBox]] x y
    set move [expr {abs($x - $cx) + abs($y - $cy) > 10 * $dbu}]
    if {$move} {
        set x $cx
        set y $cy
    }
    set far 0
    foreach sink $sinks { set far [expr {max($far, abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y))}] }
    if {$far > 35 * $dbu && [regexp {^BUFx([0-9]+)} [$master getName] -> drive] && $drive < 12} {
        $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
        incr sized
    }
    if {$move} {
        set site [free_site [$inst getMaster] $cx $cy]
        if {$site ne ""} {
            lassign $site cost sx sy orient
            $inst setOrient $orient
            $inst setLocation $sx $sy
            $inst setPlacementStatus FIRM
            lappend held $inst
            lappend ::obstacles [$inst getBBox]
            incr moved
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells [$inst getName]]
}
puts "clock tree: $moved leaf buffers moved amid their registers, $sized sized up to BUFx12f"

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
