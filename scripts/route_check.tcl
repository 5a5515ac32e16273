# Checks of a routed DEF (DEF) after detailed routing: nets, macros, placement and the router's DRC
# report (DRC_REPORT). Exits 1 after printing every finding.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL route check: cannot read the DEF ($message)"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0
set shown {}

# Only the first few findings of a kind are printed, and all are counted.
proc fail {kind text} {
    incr ::failures
    dict incr ::shown $kind
    if {[dict get $::shown $kind] <= 20} { puts "FAIL $kind: $text" }
}
proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Nets
# A net of two or more pins is routed when it has wire and every pin is reached: a segment on one of
# the pin's layers, or the enclosure of a via on one, overlaps one of the pin's shapes.
set via_boxes {}
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    set name [$via getName]
    if {![dict exists $::via_boxes $name]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set ::via_boxes $name $boxes
    }
    lassign [$shape getViaXY] x y
    lmap box [dict get $::via_boxes $name] {
        lassign $box layer x0 y0 x1 y1
        list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
set unrouted 0
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend pins [list [$iterm getName] $shapes]
    }
    foreach bterm [$net getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$bterm getName] $shapes]
    }
    if {[llength $pins] < 2} continue

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        fail unrouted "[$net getName] ([llength $pins] pins) has no wire"
        continue
    }
    set metal {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                foreach box [via_boxes $shape] { dict lappend metal [lindex $box 0] [lrange $box 1 end] }
            } else {
                dict lappend metal [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set missing {}
    foreach pin $pins {
        lassign $pin name shapes
        set reached 0
        foreach shape $shapes {
            set layer [lindex $shape 0]
            if {![dict exists $metal $layer]} continue
            foreach box [dict get $metal $layer] {
                if {[touches [lrange $shape 1 end] $box]} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} { lappend missing $name }
    }
    if {[llength $missing]} {
        incr open
        fail unrouted "[$net getName] does not reach [llength $missing] of its [llength $pins] pins ([lrange $missing 0 3])"
    } else {
        incr routed
    }
}
puts "nets: $routed routed, $unrouted without wire, $open with pins that no wire reaches"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} { fail macro "$name stands in [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro "$name reaches out of the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail macro "$name at ([um $x], [um $y]) is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "macros: [llength $macros] placed"

# Placement
# The legalizer's own check covers cells over macros, overlaps, rows and sites after the routing
# stages.
if {[catch {check_placement -verbose} message]} { fail placement $message }

# Router DRC report
# The router writes one violation per "violation type" line, and an empty file when it leaves none.
if {![info exists ::env(DRC_REPORT)] || ![file readable $::env(DRC_REPORT)]} {
    fail drc "no router DRC report to read"
} else {
    set channel [open $::env(DRC_REPORT)]
    set violations {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*violation type:\s*(.*?)\s*$} $line -> type]} { dict incr violations $type }
    }
    close $channel
    set count [tcl::mathop::+ 0 {*}[dict values $violations]]
    puts "router DRC: $count violations in $::env(DRC_REPORT)"
    dict for {type number} $violations { fail drc "$number of $type" }
}

dict for {kind count} $shown {
    if {$count > 20} { puts "... $kind: [expr {$count - 20}] more" }
}
if {$failures} {
    puts "route check: $failures failures"
    exit 1
}
puts "route check: passed"
