# Scan chains stitched by location after a first global placement

set block [ord::get_db_block]

# First global placement
# The pins are placed with the floorplan, so the flow's own pass without pins does not run. This
# rough pass gives the flops the places that the chains follow.
set placed 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set placed [$inst isPlaced]
        break
    }
}
if {!$placed} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock domain of each scan flop
# The clock net is followed back through buffers, inverters and clock gates to its port.
set ::clock_root_of {}
proc clock_root {net} {
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[dict exists $::clock_root_of $key]} { return [dict get $::clock_root_of $key] }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            }
        }
    }
    dict set ::clock_root_of $key $root
    return $root
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk hclk}} { error "scan: [$inst getName] is clocked from '$root'" }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $x $y $inst]
}

# Chains
# Chains 0 to 14 take the clk flops in horizontal bands of equal count, south to north, and chain
# 15 takes the hclk flops. Each runs west to east, from scan_in at the west edge towards scan_out
# at the east. A synchronizer's first stage never ends a chain, because scan_out would then read
# a flop that may be metastable.
proc by_x {flops} { lsort -integer -index 0 [lsort -integer -index 1 $flops] }

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [lmap entry [by_x [lrange $clk_flops $first $last]] { lindex $entry 2 }]
}
lappend chains [lmap entry [by_x [dict get $domains hclk]] { lindex $entry 2 }]

proc first_stage {inst} { regexp {(^|\.)stage1\\?\[} [$inst getName] }

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A cell that drives nothing goes, and so do the cells before it that then drive nothing.
proc remove_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} return
            foreach other [$net getITerms] { if {[$other isInputSignal]} return }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set read 0
        foreach other [$net getITerms] { if {[$other isInputSignal]} { set read 1 } }
        if {$read} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { remove_unread [$other getInst] }
        }
    }
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach flops $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [first_stage [lindex $flops $end]]} { incr end -1 }
    if {[first_stage [lindex $flops $end]]} { error "scan: chain $chain holds only first stages" }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }

    # scan_out gets a buffer of its own in place of the constant that the RTL ties it to.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm disconnect
        remove_unread [$iterm getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan: chain $chain of [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    incr chain
}
global_connect
