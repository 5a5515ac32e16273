# Supply connections of a routed DEF (DEF): cell and macro supply pins and both grids. Exits 1 after
# printing every finding.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL supply check: cannot read the DEF ($message)"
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

# Supply pins
# Every supply pin of every cell and macro is on a supply net, and the grid of each net is one
# connected piece that reaches every cell and macro pin.
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail supply "[$iterm getName] is on no net"
        } elseif {[$net getSigType] ne $type || ![$net isSpecial]} {
            fail supply "[$iterm getName] is on [$net getName], not a [string tolower $type] net"
        }
    }
}
puts "supply pins: $supply_pins on cells and macros"

foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail supply "no $name net"
        continue
    }
    set report [file join [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "."}] grid_$name.txt]
    if {[catch {check_power_grid -net $name -error_file $report} connected] || !$connected} {
        fail supply "the $name grid has unconnected shapes or pins ($report)"
    }
}

# Macro supply pins
# The M5 straps over each macro reach its M4 supply pins through vias, so every pin shape must have
# the bottom of a via of its own net on it.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend macro_pins [list $iterm [[$iterm getNet] getName] [$layer getName] \
                [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
}
set pin_layers [lsort -unique [lmap pin $macro_pins { lindex $pin 2 }]]

set landings {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            set bottom [$via getBottomLayer]
            if {[$bottom getName] ni $pin_layers} continue
            lassign [$box getViaXY] x y
            foreach cut [$via getBoxes] {
                if {[$cut getTechLayer] ne $bottom} continue
                dict lappend landings [$net getName]/[$bottom getName] [list [expr {$x + [$cut xMin]}] \
                    [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
            }
        }
    }
}

foreach pin $macro_pins {
    lassign $pin iterm net layer shape
    set reached 0
    if {[dict exists $landings $net/$layer]} {
        foreach landing [dict get $landings $net/$layer] {
            if {[touches $shape $landing]} { set reached 1; break }
        }
    }
    if {!$reached} {
        fail supply "[$iterm getName] has a shape at ([um [lindex $shape 0]], [um [lindex $shape 1]]) with no via of $net on it"
    }
}
puts "macro supply pins: [llength $macro_pins] shapes on [join $pin_layers {, }]"

dict for {kind count} $shown {
    if {$count > 20} { puts "... $kind: [expr {$count - 20}] more" }
}
if {$failures} {
    puts "supply check: $failures failures"
    exit 1
}
puts "supply check: passed"
