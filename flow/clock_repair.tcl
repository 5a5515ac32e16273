# Clock nets on the routed wires
#
# Sourced after the detailed route, ahead of the timing repair on the routed wires. The clock
# transition limit is 80 ps at SS on every clock pin (constraints), and the tree builder judges its
# nets by placement estimates, which read a long trunk and a leaf net beside the keep-out 25 to
# 30 ps better than the routed wires do (runs/mended_layout.rst). So the routed clock nets are
# extracted and every clock net that reaches CLOCK_REPAIR_SLEW at any pin is mended:
# - a net with sinks more than CLOCK_REPAIR_REACH um from its driver gets a BUFx16f repeater
#   halfway to each such sink, which it then drives; the wire's own
#   resistance, not the driver, gives such a net its slew (a BUFx24 alone left 87 ps on a 108 um
#   trunk);
# - any other such net gets a driver two sizes larger;
# - a net that drives registers alone, whose register clock pins reach CLOCK_REPAIR_SINK_SLEW and
#   whose farthest register lies more than CLOCK_REPAIR_SPLIT um from its driver, is split in two
#   along its longer side, each half behind a BUFx12f amid its registers. Such a net's slew is its
#   wire's, and fill adds to it after this stage: a BUFx24 driving 36 registers up to 58 um away
#   read 62.6 ps at SS here and 64.7 ps at TT in sign-off, whose limit at register clock pins at TT
#   is 60 ps (runs/mended_layout.rst).
# The procedure only edits the netlist and placement; the caller routes and extracts the changed
# nets and then repairs timing, since the repeater delays the clock of the branch behind it.

proc clock_repair_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst slew at any pin of each buffered clock net, in the library's time unit
proc clock_repair_worst {limit} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set worst 0
        foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst >= $limit} { lappend rows [list $worst $inst $net] }
    }
    return [lsort -real -decreasing -index 0 $rows]
}

# A free site for MASTER near (CX, CY) in database units, clear of every placed cell and blockage
proc clock_repair_site {master cx cy} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set window [expr {15 * $dbu}]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $cx - $window || [$box xMin] > $cx + $window} continue
        if {[$box yMax] < $cy - $window || [$box yMin] > $cy + $window} continue
        if {[[$inst getMaster] getType] in {CORE_SPACER}} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set y [$rbox yMin]
        set dy [expr {abs($y + $height / 2 - $cy)}]
        if {$dy > $window} continue
        set site_width [[$row getSite] getWidth]
        set k [expr {round(($cx - $width / 2.0 - [$rbox xMin]) / $site_width)}]
        for {set step 0} {$step < 60} {incr step} {
            foreach sign {1 -1} {
                set x [expr {[$rbox xMin] + ($k + $sign * $step) * $site_width}]
                if {$x < [$rbox xMin] || $x + $width > [$rbox xMax]} continue
                set clear 1
                foreach b $boxes {
                    lassign $b x0 y0 x1 y1
                    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} { set clear 0; break }
                }
                if {!$clear} continue
                set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y [$row getOrient]] }
                break
            }
            if {$best ne "" && [lindex $best 0] <= $step * $site_width} break
        }
    }
    return $best
}

# First free instance name PREFIX_N
proc clock_repair_name {prefix} {
    set block [ord::get_db_block]
    set n 0
    while {[$block findInst ${prefix}_$n] ne "NULL"} { incr n }
    return ${prefix}_$n
}

proc clock_repair_is_register {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }

# Register leaf nets whose register clock pins reach SINK_LIMIT and whose farthest register lies
# more than SPLIT um from the driver: {worst driver net} rows
proc clock_repair_wide_leaves {sink_limit split} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set rows {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lassign [clock_repair_centre [$inst getBBox]] dx dy
        set worst 0
        set farthest 0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![clock_repair_is_register [$iterm getInst]]} { set leaf 0; break }
            lassign [clock_repair_centre [$iterm getBBox]] sx sy
            set farthest [expr {max($farthest, abs($sx - $dx) + abs($sy - $dy))}]
            set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$leaf && $worst >= $sink_limit && $farthest > $split * $dbu} { lappend rows [list $worst $inst $net] }
    }
    return $rows
}

# Splits a register leaf net in two along its longer side, each half behind a new BUFx12f
proc clock_repair_split {worst driver net} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [clock_repair_centre [$iterm getBBox]] sx sy
        lappend sinks [list $sx $sy $iterm]
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set parts [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
    foreach part $parts {
        set cx 0
        set cy 0
        foreach sink $part { set cx [expr {$cx + [lindex $sink 0]}]; set cy [expr {$cy + [lindex $sink 1]}] }
        set cx [expr {$cx / [llength $part]}]
        set cy [expr {$cy / [llength $part]}]
        set site [clock_repair_site $master $cx $cy]
        if {$site eq ""} { error "clock repair: no free site near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) um to split [$net getName]" }
        lassign $site cost x y orient
        set name [clock_repair_name clkbuf_split]
        set buffer [odb::dbInst_create $block $master $name]
        set half_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
        $half_net setSigType CLOCK
        foreach sink $part {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $half_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $half_net
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clock repair: %s %.1f ps at its registers: %s at (%.1f, %.1f) um drives %d of its %d registers" \
            [$net getName] $worst $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $part] [llength $sinks]]
    }
}

# Mends the clock nets at or over LIMIT, and the wide register leaf nets at or over SINK_LIMIT;
# returns the number of edits.
proc clock_repair {limit reach sink_limit split} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set ladder {BUFx2 BUFx3 BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
    set edits 0
    set repeaters 0
    set wide [clock_repair_wide_leaves $sink_limit $split]
    set wide_nets [lmap row $wide { [lindex $row 2] getName }]
    foreach row [clock_repair_worst $limit] {
        lassign $row worst driver net
        if {[$net getName] in $wide_nets} continue
        lassign [clock_repair_centre [$driver getBBox]] dx dy
        set sinks {}
        set farthest 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [clock_repair_centre [$iterm getBBox]] sx sy
            set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
            lappend sinks [list $distance $iterm $sx $sy]
            set farthest [expr {max($farthest, $distance)}]
        }
        set master [[$driver getMaster] getName]
        if {$farthest > $reach * $dbu} {
            foreach sink $sinks {
                lassign $sink distance iterm sx sy
                if {$distance <= $reach * $dbu} continue
                set cx [expr {($dx + $sx) / 2}]
                set cy [expr {($dy + $sy) / 2}]
                set repeater_master [$db findMaster BUFx16f_ASAP7_75t_L]
                set site [clock_repair_site $repeater_master $cx $cy]
                if {$site eq ""} { error "clock repair: no free site near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) um for a repeater on [$net getName]" }
                lassign $site cost x y orient
                set name [clock_repair_name clkbuf_repeater]
                set repeater [odb::dbInst_create $block $repeater_master $name]
                set repeater_net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
                $repeater_net setSigType CLOCK
                # A leaf buffer that the tree stage held amid its registers is dont-touch; only its
                # input net changes here.
                set sink_inst [$iterm getInst]
                set held [$sink_inst isDoNotTouch]
                if {$held} { $sink_inst setDoNotTouch 0 }
                $iterm disconnect
                $iterm connect $repeater_net
                if {$held} { $sink_inst setDoNotTouch 1 }
                [$repeater findITerm A] connect $net
                [$repeater findITerm Y] connect $repeater_net
                $repeater setOrient $orient
                $repeater setLocation $x $y
                $repeater setPlacementStatus PLACED
                puts [format "clock repair: %s %.1f ps: %s at (%.1f, %.1f) um drives %s/%s, %.0f um from the driver" \
                    [$net getName] $worst $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                    [$sink_inst getName] [[$iterm getMTerm] getName] [expr {double($distance) / $dbu}]]
                incr repeaters
                incr edits
            }
            continue
        }
        regsub {_ASAP7_75t_.*} $master {} base
        set k [lsearch $ladder $base]
        if {[string match HB* $base]} { set k 2 }
        if {$k < 0 || $k == [llength $ladder] - 1} {
            error "clock repair: [$net getName] has $worst ps at pins and its driver $master can not be sized up"
        }
        set larger [lindex $ladder [expr {min($k + 2, [llength $ladder] - 1)}]]_ASAP7_75t_L
        $driver swapMaster [$db findMaster $larger]
        puts [format "clock repair: %s %.1f ps, farthest sink %.0f um: %s sized from %s to %s" \
            [$net getName] $worst [expr {double($farthest) / $dbu}] [$driver getName] $master $larger]
        incr edits
    }
    foreach row $wide {
        clock_repair_split {*}$row
        incr repeaters
        incr edits
    }
    if {$repeaters} { global_connect }
    return $edits
}

# Parasitics of the routed wires, read back so that the timer uses them
proc clock_repair_extract {file} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $file
    read_spef $file
}
