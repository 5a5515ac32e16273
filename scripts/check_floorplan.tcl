# Floorplan and scan check of a placed DEF (DEF) against the flow's settings (CONFIG)
# Exits 1 on the first group that fails, after printing every finding.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {value} { expr {$value / $::dbu} }

# Flow settings
set settings {}
set channel [open $::env(CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $channel

# Outline
# The die is twice as wide as it is high.
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 2.0) > 0.01} { fail [format "outline: width over height is %.3f, not 2" $aspect] }

# Keep-out
# 15% of the width by 25% of the height, centred at 60% across and 45% up. It must be covered by a
# placement blockage and by obstructions on M1 to M7, and hold no cell, row or supply wire there.
set keepout [list [expr {0.525 * $die_width}] [expr {0.325 * $die_height}] \
    [expr {0.675 * $die_width}] [expr {0.575 * $die_height}]]
proc covers {box rect} {
    lassign $box lx ly ux uy
    expr {[um [$rect xMin]] <= $lx + 1e-3 && [um [$rect yMin]] <= $ly + 1e-3 &&
          [um [$rect xMax]] >= $ux - 1e-3 && [um [$rect yMax]] >= $uy - 1e-3}
}
proc overlaps {box rect} {
    lassign $box lx ly ux uy
    expr {[um [$rect xMin]] < $ux - 1e-3 && [um [$rect xMax]] > $lx + 1e-3 &&
          [um [$rect yMin]] < $uy - 1e-3 && [um [$rect yMax]] > $ly + 1e-3}
}

set blocked 0
foreach blockage [$block getBlockages] {
    if {[covers $keepout [$blockage getBBox]] && ![$blockage isSoft]} { set blocked 1 }
}
if {!$blocked} { fail "keep-out: no hard placement blockage covers it" }
# The final stage takes the routing obstructions off, so a routed DEF is held to its wires instead
# (see the routing layers below).
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
foreach level [expr {$routed ? {} : {1 2 3 4 5 6 7}}] {
    set closed 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M$level" && [covers $keepout [$obstruction getBBox]]} {
            set closed 1
        }
    }
    if {!$closed} { fail "keep-out: no obstruction covers it on M$level" }
}
foreach inst [$block getInsts] {
    if {[overlaps $keepout [$inst getBBox]]} { fail "keep-out: [$inst getName] lies in it" }
}
foreach row [$block getRows] {
    if {[overlaps $keepout [$row getBBox]]} { fail "keep-out: row [$row getName] crosses it" }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 7} continue
            if {[overlaps $keepout $shape]} { fail "keep-out: [$net getName] has a wire on [$layer getName] in it" }
        }
    }
}

# Utilization
# Cells, taps and macros over the core less the keep-out, from 62% at the floorplan up to 10 points
# more once placement has buffered and sized.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $keepout lx ly ux uy
set free_area [expr {[um [$core dx]] * [um [$core dy]] - ($ux - $lx) * ($uy - $ly)}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f%% (%.0f um2 of %.0f um2)" $utilization $cell_area $free_area]
if {$utilization < 61.0 || $utilization > 72.0} {
    fail [format "utilization: %.1f%% lies outside 61%% to 72%%" $utilization]
}

# Pin sides
proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "pins: $name is not placed"
        continue
    }
    set wanted [expr {[regexp {^(cov_|clk$|rst_n$|scan_in|scan_en$)} $name] ? "west" : "east"}]
    set side [side_of $bterm]
    if {$side ne $wanted} { fail "pins: $name is on the $side edge, not the $wanted" }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {![regexp {^M([2-7])$} $layer]} { fail "pins: $name is on $layer, outside the signal layers" }
}

# Macros
# Two rows, flush with the north and south edges of the core, in R0 or MY only. The north row holds
# lanes 0 to 3 and the south row lanes 4 to 7, west to east, and a report buffer ends each row at
# the east. Every macro's pins (its west edge, or its east edge when mirrored) face an open channel.
set core_ly [um [$core yMin]]
set core_uy [um [$core yMax]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 34} { fail "macros: [llength $macros] placed, not 34" }
set rows {north {} south {}}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { fail "macros: $name stands in $orient" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macros: $name reaches out of the core"
    }
    # Flush means within a track of the edge, since the pins sit on M4 tracks.
    if {abs([um [$box yMax]] - $core_uy) < 0.1} {
        set side north
    } elseif {abs([um [$box yMin]] - $core_ly) < 0.1} {
        set side south
    } else {
        fail "macros: $name touches neither the north nor the south edge of the core"
        continue
    }
    dict lappend rows $side [list [um [$box xMin]] $name $inst]

    # The pin edge must look onto at least 2 um of free space.
    set pin_x [expr {$orient eq "R0" ? [um [$box xMin]] : [um [$box xMax]]}]
    set probe_lx [expr {$orient eq "R0" ? $pin_x - 2.0 : $pin_x}]
    set probe [list $probe_lx [expr {[um [$box yMin]] + 1.0}] [expr {$probe_lx + 2.0}] [expr {[um [$box yMax]] - 1.0}]]
    if {$probe_lx < [um [$core xMin]] - 1e-3 || $probe_lx + 2.0 > [um [$core xMax]] + 1e-3} {
        fail "macros: the pins of $name face the die edge"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $probe [$other getBBox]]} {
            fail "macros: the pins of $name face [$other getName]"
        }
    }
}
foreach {side entries} $rows {
    set lanes {}
    set order [lsort -real -index 0 $entries]
    foreach entry $order {
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} [lindex $entry 1] -> lane]} {
            if {![llength $lanes] || [lindex $lanes end] != $lane} { lappend lanes $lane }
        }
    }
    set expected [expr {$side eq "north" ? {0 1 2 3} : {4 5 6 7}}]
    if {$lanes ne $expected} { fail "macros: the $side row holds lanes $lanes west to east, not $expected" }
    set last [[lindex $order end 2] getMaster]
    if {[$last getName] ne "fakeram7_256x32"} { fail "macros: the $side row does not end with a report buffer" }
}

# Routing layers
# Signals on M2 to M7, and M8 and M9 for the supplies alone.
if {[dict get $settings MIN_ROUTING_LAYER] ne "M2" || [dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
    fail "layers: the flow routes signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
}
# A routed DEF's signal wires are read segment by segment, and none may cross the keep-out either.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_segments 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            incr signal_segments
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > 7} { fail "layers: signal [$net getName] runs on [$layer getName]" }
            if {[overlaps $keepout $shape]} {
                fail "keep-out: signal [$net getName] has a wire on [$layer getName] in it"
            }
        }
    }
}
puts "layers: $signal_segments signal wire segments read"
foreach level {8 9} {
    set found 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M$level"} { set found 1 }
            }
        }
    }
    if {!$found} { fail "layers: the grid has no straps on M$level" }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "grid: no $name pin"; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} { fail "grid: $name has a pin on [[$box getTechLayer] getName]" }
        }
    }
}

# Scan chains
# Sixteen chains from scan_in[i] to scan_out[i]: 0 to 14 in clk, 15 in hclk. Every flop but the
# reset synchronizers is a scan flop on exactly one chain, and no chain ends on a synchronizer's
# first stage. Buffers that the flow put on a chain are followed.
proc clock_root {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [clock_root [[$driver findITerm CLK] getNet]] }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [clock_root [[$driver findITerm A] getNet]] }
    }
    return ""
}
# The scan inputs and scan outputs that a net reaches through buffers and inverters
proc chain_loads {net} {
    set found {}
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set domain [expr {$chain < 15 ? "clk" : "hclk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [chain_loads [$bterm getNet]]
    set length 0
    set last ""
    while {1} {
        set flops [lmap load $loads { if {[lindex $load 0] eq "flop"} { lindex $load 1 } else continue }]
        set ports [lmap load $loads { if {[lindex $load 0] eq "port"} { lindex $load 1 } else continue }]
        if {[llength $flops] == 1 && ![llength $ports]} {
            set flop [lindex $flops 0]
            if {[dict exists $on_chain [$flop getName]]} { fail "scan: chain $chain loops at [$flop getName]"; break }
            dict set on_chain [$flop getName] $chain
            set root [clock_root [[$flop findITerm CLK] getNet]]
            if {$root ne $domain} { fail "scan: chain $chain holds [$flop getName] of '$root'" }
            incr length
            set last $flop
            set loads [chain_loads [[$flop findITerm QN] getNet]]
        } elseif {![llength $flops] && $ports eq [list "scan_out\[$chain\]"]} {
            break
        } else {
            fail "scan: chain $chain forks or breaks after $length flops (flops [llength $flops], ports $ports)"
            break
        }
    }
    if {$last ne "" && [regexp {(^|\.)stage1\\?\[} [$last getName]]} {
        fail "scan: chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {!$length} { fail "scan: chain $chain is empty" }
    puts "scan: chain $chain of $length flops in $domain"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        fail "scan: [$inst getName] is on no chain"
    } elseif {[regexp {^(DFF|SDFL)} $master] && ![string match DFFASRHQN* $master]} {
        fail "scan: [$inst getName] ($master) is no scan flop"
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
