# Die outline from the synthesized netlist (NETLIST), written as make variables to OUTLINE_MK

set netlist $::env(NETLIST)
set outline_mk $::env(OUTLINE_MK)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_verilog $netlist
link_design vaportrail

# Areas of the netlist
# Each plain flop is counted at the size of its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# Utilization is cells and macros over the core less the keep-out, which covers 15% of the width by
# 25% of the height of the die. The die is twice as wide as high, with a margin of four rows around
# the core, and its height is a whole number of rows.
set utilization 0.62
set margin 1.08
set row 0.27
set needed [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {ceil(sqrt($needed / 2.0) / $row) * $row}]
while {1} {
    set die_width [expr {2.0 * $die_height}]
    set free [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin) - 0.15 * 0.25 * $die_width * $die_height}]
    if {$free >= $needed} break
    set die_height [expr {$die_height + $row}]
}
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]

set channel [open $outline_mk w]
puts $channel "# cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts $channel [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $channel
puts "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
    die [format %.3f $die_width] x [format %.3f $die_height] um"
