# After the floorplan: the keep-out and the scan flops

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Keep-out of the aging monitor and thermal sensor
# It is 15% of the width by 25% of the height, centred at 60% across and 45% up, snapped outwards to
# the sites and rows. No cell is placed in it and no wire of ours crosses it on M1 to M7.
set site 0.054
set row 0.27
set keepout_lx [expr {floor((0.60 - 0.075) * $die_width / $site) * $site}]
set keepout_ux [expr {ceil((0.60 + 0.075) * $die_width / $site) * $site}]
set keepout_ly [expr {floor((0.45 - 0.125) * $die_height / $row) * $row}]
set keepout_uy [expr {ceil((0.45 + 0.125) * $die_height / $row) * $row}]
set box [lmap value [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy] { expr {round($value * $dbu)} }]

odb::dbBlockage_create $block {*}$box
foreach level {1 2 3 4 5 6 7} {
    odb::dbObstruction_create $block [$tech findLayer M$level] {*}$box
}
puts [format "keep-out: x %.3f-%.3f um, y %.3f-%.3f um" $keepout_lx $keepout_ux $keepout_ly $keepout_uy]

# Rows inside the keep-out are taken out, so that neither taps nor rails land there. So are the
# rows just above and below it along its width, because the rail that they would share with the
# keep-out's edge is cut there. Every row that is cut stops two sites short of the keep-out: a rail
# that ended at its corner broke the M2 end-of-line keep-out rule against its obstruction.
set row_dbu [expr {round($row * $dbu)}]
foreach old_row [$block getRows] {
    set bounds [$old_row getBBox]
    if {[$bounds yMin] >= [lindex $box 3] + $row_dbu || [$bounds yMax] <= [lindex $box 1] - $row_dbu} continue
    if {[$bounds xMax] <= [lindex $box 0] || [$bounds xMin] >= [lindex $box 2]} continue
    set row_site [$old_row getSite]
    set site_width [$row_site getWidth]
    set name [$old_row getName]
    set origin_y [lindex [$old_row getOrigin] 1]
    set orient [$old_row getOrient]
    set gap [expr {2 * $site_width}]
    set left_sites [expr {([lindex $box 0] - [$bounds xMin] - $gap) / $site_width}]
    set right_start [expr {[$bounds xMin] + int(ceil(double([lindex $box 2] + $gap - [$bounds xMin]) / $site_width)) * $site_width}]
    set right_sites [expr {([$bounds xMax] - $right_start) / $site_width}]
    set row_start [$bounds xMin]
    odb::dbRow_destroy $old_row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $row_start $origin_y $orient HORIZONTAL \
            $left_sites $site_width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_start $origin_y $orient HORIZONTAL \
            $right_sites $site_width
    }
}

# Scan flops
# Every DFFHQN becomes the SDFH of the same drive and threshold, under its own name. Its scan
# enable joins scan_en, and its scan input stays open until the chains are stitched after the
# first global placement. The reset synchronizer flops have no scan twin and stay as they are.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach flop [$block getInsts] {
    set master [$flop getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped in"

# Central units
# The hub, scalar unit, aligner and sequencer serve every lane, so they stand together in the middle
# of the lane field, just west of the keep-out, in a fence that spans the band between the macro
# rows and is wide enough for half density. Other cells may share it.
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    if {![regexp {^(u_hub|u_scalar|u_aligner|u_sequencer)\.} [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($dbu))}]
    }
}
set core [$block getCoreArea]
set fence_ly [expr {ceil(([$core yMin] / double($dbu) + $macro_height + 2.0) / $row) * $row}]
set fence_uy [expr {floor(([$core yMax] / double($dbu) - $macro_height - 2.0) / $row) * $row}]
set fence_width [expr {ceil($member_area / 0.5 / ($fence_uy - $fence_ly) / $site) * $site}]
set fence_ux [expr {$keepout_lx - 1.08}]
set fence_lx [expr {$fence_ux - $fence_width}]
set region [odb::dbRegion_create $block central_units]
odb::dbBox_create $region {*}[lmap value [list $fence_lx $fence_ly $fence_ux $fence_uy] { expr {round($value * $dbu)} }]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region central_units]
foreach inst $members { $group addInst $inst }
puts [format "central units: %d cells in x %.3f-%.3f um, y %.3f-%.3f um" [llength $members] \
    $fence_lx $fence_ux $fence_ly $fence_uy]
