# Netlist (NETLIST) and chain table (CHAINS) of a placed or routed DEF (DEF), for the shift simulation

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)
set block [ord::get_db_block]

# Netlist
# Tap, fill and decap cells have no logic and no model, so they stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Chain table
# Each chain is followed from scan_in[i] through the SI and QN pins of its scan flops to
# scan_out[i]. Buffers and inverters on the way are passed, and the inverters counted. The path
# must reach exactly one next scan input, or the scan output, at every step.
proc scan_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            set next $inverted
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            set output [[$inst findITerm Y] getNet]
            set next [expr {!$inverted}]
        }
        if {$output ne "" && $output ne "NULL"} { lappend found {*}[scan_loads $output $next] }
    }
    return $found
}

set table [open $::env(CHAINS) w]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set inversions 0
    set visited {}
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net 0]}]
        if {[llength $loads] != 1} {
            error "chain $chain: [llength $loads] scan loads after $length flops"
        }
        lassign [lindex $loads 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { error "chain $chain: ends at $target" }
            break
        }
        if {[dict exists $visited [$target getName]]} { error "chain $chain: loops at [$target getName]" }
        dict set visited [$target getName] 1
        incr length
        # The scan flop has an inverted output only.
        incr inversions
        set net [[$target findITerm QN] getNet]
    }
    puts $table "$chain $length [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
}
close $table
