# Clock trunk report of a routed DEF (DEF): share of the clock wire above the leaf buffers on M6-M7

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL trunk report: cannot read the DEF ($message)"
    exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set clock [expr {[info exists ::env(CLOCK)] ? $::env(CLOCK) : "clk"}]
set target 95.0
set trunk_layers {M6 M7}

# Clock tree
# Buffers, inverters and clock gates pass the clock on. A leaf net drives register clock pins, a
# macro clock net drives SRAM clock pins, and a trunk net drives only cells that pass the clock on.
# A net that feeds clock gates alone is therefore a trunk net, since the gates drive the leaf
# buffers below them. Macro clock nets hang one stage above the leaves by design and are reported
# apart, because they must come down to the macro's M4 pin.
proc repeats_clock {iterm} {
    regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]
}
proc passes_clock {iterm} {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { return [expr {[[$iterm getMTerm] getName] eq "CLK"}] }
    repeats_clock $iterm
}

set port [$block findBTerm $clock]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL trunk report: no net on the clock port $clock"
    exit 1
}
set classes {}
set pending [list [$port getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $classes [$net getName]]} continue
    set drives_sink 0
    set drives_macro 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set drives_macro 1
        } elseif {[passes_clock $iterm]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        } else {
            set drives_sink 1
        }
    }
    if {$drives_macro} {
        dict set classes [$net getName] macro
    } elseif {$drives_sink} {
        dict set classes [$net getName] leaf
    } else {
        dict set classes [$net getName] trunk
    }
}

# Wire by layer
# The length of a segment runs from end to end of its centre line, and vias add none.
set lengths {}
set counts {}
foreach class {trunk macro leaf} {
    dict set counts $class 0
    foreach level {1 2 3 4 5 6 7 8 9} { dict set lengths $class M$level 0.0 }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set off_layers {}
dict for {name class} $classes {
    dict incr counts $class
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set off 0.0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set layer [[$shape getTechLayer] getName]
            set length [expr {[$shape getLength] / $dbu}]
            dict set lengths $class $layer [expr {[dict get $lengths $class $layer] + $length}]
            if {$layer ni $trunk_layers} { set off [expr {$off + $length}] }
        }
    }
    if {$class eq "trunk"} { lappend off_layers [list $name $off] }
}

proc total {class} {
    tcl::mathop::+ 0.0 {*}[dict values [dict get $::lengths $class]]
}
puts [format "clock %s: %d trunk nets, %d macro clock nets, %d leaf nets" $clock \
    [dict get $counts trunk] [dict get $counts macro] [dict get $counts leaf]]
puts ""
puts [format "%-6s %12s %7s %12s %7s %12s %7s" layer "trunk um" share "macro um" share "leaf um" share]
foreach level {1 2 3 4 5 6 7 8 9} {
    set line [format "%-6s" M$level]
    foreach class {trunk macro leaf} {
        set length [dict get $lengths $class M$level]
        set sum [total $class]
        append line [format " %12.1f %6.1f%%" $length [expr {$sum > 0 ? 100.0 * $length / $sum : 0.0}]]
    }
    puts $line
}
puts [format "%-6s %12.1f %7s %12.1f %7s %12.1f" all [total trunk] "" [total macro] "" [total leaf]]
puts ""

# Trunk share
set trunk_wire [total trunk]
if {$trunk_wire <= 0.0} {
    puts "FAIL trunk report: no routed wire on the $clock trunk nets"
    exit 1
}
set high 0.0
foreach layer $trunk_layers { set high [expr {$high + [dict get $lengths trunk $layer]}] }
set share [expr {100.0 * $high / $trunk_wire}]
# Trunk nets with the most wire off the trunk layers
puts "trunk nets with the most wire off [join $trunk_layers -]:"
foreach entry [lrange [lsort -real -decreasing -index 1 $off_layers] 0 9] {
    puts [format "  %-40s %8.1f um" {*}$entry]
}
puts ""
puts [format "trunk share on %s: %.1f%% (%.1f of %.1f um), target at least %.0f%%" \
    [join $trunk_layers -] $share $high $trunk_wire $target]
if {$share < $target} {
    puts [format "FAIL trunk report: %.1f%% of the trunk wire on %s, below %.0f%%" $share [join $trunk_layers -] $target]
    exit 1
}
puts "trunk report: passed"
