# Abstract (LEF) read back against the routed DEF: outline, keep-out opening, supply and signal pins

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc microns {value} { format %.3f [expr {$value / double($::dbu)}] }

# Abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $::env(LEF)} message]} {
    puts "FAIL abstract: cannot read $::env(LEF) ($message)"
    exit 1
}
set master [[ord::get_db] findMaster vaportrail]
if {$master eq "NULL" || $master eq ""} {
    puts "FAIL abstract: no macro vaportrail in $::env(LEF)"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# Outline, pins and keep-out of the routed DEF
# The keep-out is the hard placement blockage of the floorplan.
set channel [open $::env(DEF)]
set section ""
set def_pins {}
set blockages {}
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
        continue
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
        continue
    } elseif {[regexp {^(SPECIALNETS|NETS) } $line]} {
        break
    } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) .*\+ DIRECTION (\w+)} $line -> name direction]} {
        dict set def_pins $name $direction
    } elseif {$section eq "BLOCKAGES" && ![regexp {SOFT|PARTIAL} $line]
              && [regexp {^\s+- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> bx0 by0 bx1 by1]} {
        lappend blockages [list $bx0 $by0 $bx1 $by1]
    }
}
close $channel
if {![info exists die] || ![dict size $def_pins]} {
    puts "FAIL abstract: no outline or pins in $::env(DEF)"
    exit 1
}
if {[llength $blockages] != 1} {
    puts "FAIL keep-out: [llength $blockages] hard placement blockages in $::env(DEF), not one"
    exit 1
}

lassign [lmap value $die { expr {round($value * $dbu / double($def_units))} }] x0 y0 x1 y1
set keepout [lmap value [lindex $blockages 0] { expr {round($value * $dbu / double($def_units))} }]
puts "outline: [microns $width] x [microns $height] um, class [$master getType], origin [microns [lindex [$master getOrigin] 0]] [microns [lindex [$master getOrigin] 1]]"
if {$width != $x1 - $x0 || $height != $y1 - $y0} {
    fail "outline: the abstract is [microns $width] x [microns $height] um, the DEF's die [microns [expr {$x1 - $x0}]] x [microns [expr {$y1 - $y0}]] um"
}
if {[$master getType] ne "BLOCK"} { fail "outline: class [$master getType], not BLOCK" }

# Obstructions
# The grid cells between every edge of the obstructions, the outline and the keep-out are each blocked
# or open as a whole, so their areas give what a layer blocks inside the keep-out and leaves open
# outside it (um2).
set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc coverage {boxes} {
    lassign $::keepout kx0 ky0 kx1 ky1
    set xs [list 0 $::width $kx0 $kx1]
    set ys [list 0 $::height $ky0 $ky1]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        lappend xs [expr {min(max($bx0, 0), $::width)}] [expr {min(max($bx1, 0), $::width)}]
        lappend ys [expr {min(max($by0, 0), $::height)}] [expr {min(max($by1, 0), $::height)}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set inside 0.0
    set outside 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set x [expr {($left + $right) / 2.0}]
            set y [expr {($bottom + $top) / 2.0}]
            set covered 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                    set covered 1
                    break
                }
            }
            set area [expr {($right - $left) * ($top - $bottom) / double($::dbu) / $::dbu}]
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
                if {$covered} { set inside [expr {$inside + $area}] }
            } elseif {!$covered} {
                set outside [expr {$outside + $area}]
            }
        }
    }
    list $inside $outside
}

# Layers above M9 must stay open over the supply pins, since the top's grid reaches them from there.
set routing [lmap layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    $layer getName
}]
set top_supply M9
set cut [[[[ord::get_db] getTech] findLayer $top_supply] getUpperLayer]
set above_supply [concat [expr {$cut eq "NULL" ? "" : [$cut getName]}] [lrange $routing [lsearch $routing $top_supply]+1 end]]
foreach layer $above_supply {
    if {[dict exists $blocked $layer]} { fail "supply: $layer is blocked, so no grid above $top_supply can reach the supply pins" }
}

# Keep-out opening
# Below M8 the obstructions must cover the outline less the keep-out, so that the top can place the
# aging monitor and thermal sensor in it and route to them on M1 to M7. M8 and M9 carry the mesh
# over it and stay blocked whole.
lassign $keepout kx0 ky0 kx1 ky1
set keepout_area [expr {($kx1 - $kx0) * ($ky1 - $ky0) / double($dbu) / $dbu}]
puts [format "keep-out: x %s-%s um, y %s-%s um, %.1f um2" [microns $kx0] [microns $kx1] [microns $ky0] [microns $ky1] $keepout_area]
set opened {M1 M2 M3 M4 M5 M6 M7}
set whole {M8 M9}
set shapes {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    set name [$layer getName]
    if {$name in $above_supply} continue
    if {![dict exists $blocked $name]} {
        if {$name in [concat $opened $whole]} { fail "keep-out: $name has no obstruction" }
        continue
    }
    lassign [coverage [dict get $blocked $name]] inside outside
    if {$name in $whole} {
        if {$outside > 0 || $inside < $keepout_area - 1e-6} {
            fail "keep-out: $name is not blocked whole"
            lappend shapes "$name in part"
        } else {
            lappend shapes "$name whole"
        }
        continue
    }
    if {$inside > 0} { fail [format "keep-out: %s is blocked over %.1f um2 of it" $name $inside] }
    if {$name in $opened && $outside > 0} { fail [format "keep-out: %s leaves %.1f um2 open outside it" $name $outside] }
    lappend shapes [expr {$inside > 0 ? "$name over it" : $outside > 0 ? "$name in part" : "$name around it"}]
}
puts "obstructions: [join $shapes {, }]"

# Supply pins
# Each must lie on the top supply layer and run across the block, so that a top-level strap across
# it meets every one.
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
        fail "supply: no pin $name"
        continue
    }
    if {[$mterm getSigType] ne $use} { fail "supply: $name is [$mterm getSigType], not $use" }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $top_supply} {
                fail "supply: $name has a shape on $layer"
                continue
            }
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        fail "supply: $name has no shape on $top_supply"
        continue
    }
    set shapes [lsort -integer -index 0 $shapes]
    set short [lmap shape $shapes { if {[lindex $shape 1] > 0.02 * $height || [lindex $shape 3] < 0.98 * $height} { set shape } else continue }]
    if {[llength $short]} { fail "supply: [llength $short] of the $name shapes do not run across the block" }
    set gaps [lmap left [lrange $shapes 0 end-1] right [lrange $shapes 1 end] { expr {[lindex $right 0] - [lindex $left 0]} }]
    set widths [lsort -unique -integer [lmap shape $shapes { expr {[lindex $shape 2] - [lindex $shape 0]} }]]
    puts "supply: $name [$mterm getSigType], [llength $shapes] straps on $top_supply, [join [lmap value $widths { microns $value }] /] um wide,\
        y [microns [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]] to [microns [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]] um,\
        x [microns [lindex $shapes 0 0]] to [microns [lindex $shapes end 2]] um,\
        [expr {[llength $gaps] ? "[microns [tcl::mathfunc::max {*}$gaps]] um apart at most" : "one strap"}]"
}

# Signal pins
# Covariance, the core clock and reset and the scan inputs enter from the west; the report link,
# AHB-Lite, interrupt, the fabric clock and reset and the scan outputs leave east.
proc expected_side {name} {
    foreach pattern {cov_* clk rst_n scan_en scan_in*} { if {[string match $pattern $name]} { return west } }
    foreach pattern {rpt_* ahb_* irq hclk hresetn scan_out*} { if {[string match $pattern $name]} { return east } }
    return ""
}

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set sides {}
set lef_pins {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins $name [$mterm getIoType]
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $signal_layers} { fail "pins: $name has a shape on $layer, above the signal layers" }
            set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" : [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : "inside"}]
            lappend found [list $side $layer [$box yMin] [$box xMin]]
        }
    }
    if {![llength $found]} {
        fail "pins: $name has no shape"
        continue
    }
    set expected [expected_side $name]
    foreach shape $found {
        lassign $shape side layer y x
        if {$expected eq ""} {
            fail "pins: $name has no side in the pin plan"
        } elseif {$side ne $expected} {
            fail "pins: $name is on the $side [expr {$side eq "inside" ? "of the outline" : "edge"}] at ([microns $x], [microns $y]), not on the $expected edge"
        }
        dict lappend sides $side [list $name $layer $y $x]
    }
}
dict for {side shapes} $sides {
    set names [lsort -unique [lmap shape $shapes { lindex $shape 0 }]]
    set groups {}
    foreach name $names { dict incr groups [regsub {\[\d+\]$} $name {}] }
    set layers [lsort -unique [lmap shape $shapes { lindex $shape 1 }]]
    set along [lmap shape $shapes { lindex $shape [expr {$side in {west east inside} ? 2 : 3}] }]
    puts "pins $side: [llength $names] on [join $layers /], [expr {$side in {west east inside} ? "y" : "x"}]\
        [microns [tcl::mathfunc::min {*}$along]] to [microns [tcl::mathfunc::max {*}$along]] um:\
        [join [lmap {group count} $groups { expr {$count > 1 ? "$group ($count)" : $group} }] {, }]"
}

# Against the DEF
dict for {name direction} $def_pins {
    if {$name in {VDD VSS}} continue
    if {![dict exists $lef_pins $name]} {
        fail "pins: $name of the DEF is missing from the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        fail "pins: $name is [dict get $lef_pins $name] in the abstract and $direction in the DEF"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $def_pins $name]} { fail "pins: $name of the abstract is not in the DEF" }
}
puts "pins: [dict size $lef_pins] signal pins in the abstract, [expr {[dict size $def_pins] - 2}] in the DEF"

if {$failures} {
    puts "abstract read-back: $failures failures"
    exit 1
}
puts "abstract read-back: passed"
