# Macro rows along the north and south edges

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set site 0.054

# Macros by lane
# Within a lane the covariance buffers come first, then the working matrix and the vector store,
# so that each facing pair serves one kind of access.
set lanes {}
set reports {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set kind [$master getName]
    if {$kind eq "fakeram7_256x32"} {
        lappend reports $inst
        continue
    }
    if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        error "macros: $name belongs to no lane"
    }
    if {$kind eq "fakeregfile_128x64"} {
        set rank 1
    } elseif {[regexp {u_store|u_vec} $name]} {
        set rank 2
    } else {
        set rank 0
    }
    dict lappend lanes $lane [list $rank $name $inst]
}
set lane_count [dict size $lanes]
set reports [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reports]
if {[llength $reports] != 2} { error "macros: expected two report buffers, found [llength $reports]" }

# place_macro puts the pins on the M4 tracks, which can push a macro past the top or the east edge
# of the core by a fraction of a track. Such a macro moves back by one pitch.
proc place_in_core {inst x y orient} {
    set core [[ord::get_db_block] getCoreArea]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - 0.048}] }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - 0.054}] }
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDefUnits])} }

# Rows
# Lanes 0 to 3 stand west to east along the north edge and the others along the south edge, and
# each row ends at the east with one report buffer. The pins of these macros lie on their west
# edge, so in each pair the first is mirrored (MY) and both face a channel that holds their
# interface flops. The backs of the two pairs of a lane abut, and the channels share out the width
# left over, up to 8 um each. What remains after that spreads the lanes evenly over the row.
set half [expr {($lane_count + 1) / 2}]
set rows [list north [lrange [lsort -integer [dict keys $lanes]] 0 [expr {$half - 1}]] [lindex $reports 0] \
    south [lrange [lsort -integer [dict keys $lanes]] $half end] [lindex $reports 1]]

foreach {side row_lanes report} $rows {
    set sequence {}
    set lane_ends {}
    foreach lane $row_lanes {
        foreach entry [lsort -integer -index 0 [lsort -index 1 [dict get $lanes $lane]]] {
            lappend sequence [lindex $entry 2]
        }
        lappend lane_ends [lindex $sequence end]
    }
    if {[llength $sequence] % 2} { error "macros: the $side row has an odd number of lane macros" }
    set macro_width [width_of $report]
    foreach inst $sequence { set macro_width [expr {$macro_width + [width_of $inst]}] }
    set channels [expr {[llength $sequence] / 2 + 1}]
    set channel [expr {min(8.0, ($core_ux - $core_lx - $macro_width) / $channels)}]
    set channel [expr {floor($channel / $site) * $site}]
    if {$channel < 2.0} { error "macros: the $side row leaves channels of [format %.2f $channel] um" }
    set spare [expr {$core_ux - $core_lx - $macro_width - $channels * $channel}]
    set lane_gap [expr {floor(max(0.0, $spare) / [llength $row_lanes] / $site) * $site}]

    set x $core_lx
    set index 0
    foreach inst $sequence {
        set mirrored [expr {$index % 2 == 0}]
        set y [expr {$side eq "north" ? $core_uy - [height_of $inst] : $core_ly}]
        place_in_core $inst $x $y [expr {$mirrored ? "MY" : "R0"}]
        set x [expr {$x + [width_of $inst] + ($mirrored ? $channel : 0.0)}]
        if {$inst in $lane_ends} { set x [expr {$x + $lane_gap}] }
        incr index
    }
    set x [expr {$core_ux - [width_of $report]}]
    set y [expr {$side eq "north" ? $core_uy - [height_of $report] : $core_ly}]
    place_in_core $report $x $y R0
    puts [format "macros: %s row of %d, channels %.3f um, lanes %.3f um apart" $side \
        [expr {[llength $sequence] + 1}] $channel $lane_gap]
}

