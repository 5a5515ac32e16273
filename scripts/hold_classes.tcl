# Hold buffers of a routed DEF (DEF, SPEF) by the class of path they fix, at the fast corner

set platform $::env(PLATFORM_DIR)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]

proc fail {text} {
    puts "FAIL hold classes: $text"
    exit 1
}

# Libraries of the corner
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/$file
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(DEF)} message]} { fail "cannot read the DEF ($message)" }
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Hold buffers
# The flow's hold repairs name every buffer they insert hold<N>. A cell of that name that is not a
# buffer or delay cell means the naming no longer holds.
set buffers [get_cells -quiet hold*]
if {![llength $buffers]} { fail "no hold buffer (an instance named hold*) in $::env(DEF)" }
set masters {}
foreach cell $buffers {
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|HB)} $master]} { fail "[get_full_name $cell] is a $master, not a buffer" }
    dict incr masters $master
}
puts "hold buffers: [llength $buffers] instances named hold*"
dict for {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] { puts [format "  %-22s %6d" $master $count] }

# Constraints as the hold repair reads them
# The flow repairs with scan_en free, so the scan inputs are timed beside the functional inputs at
# the functional period. Hold does not depend on the period, so this covers the shift mode too.
set ::env(SIGNOFF_CORNER) $corner
set ::env(SCAN_EN_FREE) 1
set ::clock_tree_built 1
read_sdc $project/constraints/vaportrail_func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
    fail "no parasitics to read ([expr {[info exists ::env(SPEF)] ? $message : {SPEF is not set}}])"
}
puts [format "hold at %s with scan_en free: worst slack %.1f ps" $corner [sta::worst_slack -min]]

# Netlist queries
proc cell_of {pin} { get_cells -of_objects $pin }
proc ref_of {pin} { get_property [cell_of $pin] ref_name }
proc is_port {pin} {
    if {[sta::object_type $pin] eq "Port"} { return 1 }
    get_property $pin is_port
}
proc is_hold_buffer {pin} { expr {![is_port $pin] && [string match hold* [get_full_name [cell_of $pin]]]} }
proc is_macro {pin} { expr {![is_port $pin] && [string match fake* [ref_of $pin]]} }
proc is_endpoint {pin} {
    if {[is_port $pin]} { return 1 }
    regexp {^(SDF|DFF|ICG|fake)} [ref_of $pin]
}
proc loads {net} {
    concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]
}
proc driven_net {cell} { get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"] }
proc slack_of {pin} { get_property $pin slack_min }
proc worst {pins} {
    set best ""
    foreach pin $pins {
        set slack [slack_of $pin]
        if {$best eq "" || $slack < $best_slack} {
            set best $pin
            set best_slack $slack
        }
    }
    return $best
}

# Endpoint behind a load
# A hold buffer can drive a gate inside the path rather than the endpoint itself, so its load is
# followed forward along the worst hold slack until a register, macro, clock gate or port.
proc endpoint_of {pin} {
    set steps 0
    while {![is_endpoint $pin]} {
        if {[incr steps] > 200} { fail "no endpoint within 200 cells of [get_full_name $pin]" }
        set outputs [get_pins -of_objects [cell_of $pin] -filter "direction == output"]
        set next [worst [concat {*}[lmap output $outputs { loads [get_nets -of_objects $output] }]]]
        if {$next eq ""} { fail "[get_full_name $pin] leads to no endpoint" }
        set pin $next
    }
    return $pin
}

# Clock branch of a clock pin
# The clock is followed back through buffers and delay cells to the nearest clock gate, or to the
# clock port for a free branch. The skew below takes rising arrivals, so an inverter in the tree
# stops the script.
set ::branches {}
proc branch_of {pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $::branches $net]} { return [dict get $::branches $net] }
    set branch ""
    set here $pin
    while {$branch eq ""} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $here] -filter "direction == output"]
        if {![llength $driver]} {
            set branch free
        } elseif {[string match ICG* [ref_of $driver]]} {
            set branch [get_full_name [cell_of $driver]]
        } elseif {[regexp {^(BUF|HB)} [ref_of $driver]]} {
            set here [get_pins -of_objects [cell_of $driver] -filter "direction == input"]
        } else {
            fail "the clock at [get_full_name $pin] comes from a [ref_of $driver]"
        }
    }
    dict set ::branches $net $branch
    return $branch
}
proc relation {launch capture} {
    if {$launch eq ""} { return "from a port" }
    if {[get_nets -of_objects $launch] eq [get_nets -of_objects $capture]} { return "same leaf net" }
    set from [branch_of $launch]
    set to [branch_of $capture]
    if {$from eq $to} { return [expr {$from eq "free" ? "both free" : "same gate"}] }
    if {$from eq "free" || $to eq "free"} { return "gated and free" }
    return "two gates"
}

# Common clock branch
# Launch and capture share the tree down to the last pin that both clock paths pass. The derates
# above it are not skew, and the timer takes the same credit off the hold check.
proc common_pin {launch_tree capture_tree} {
    set common ""
    foreach from $launch_tree to $capture_tree {
        if {$from ne $to} break
        set common $from
    }
    if {$common eq ""} { fail "launch and capture share no clock pin" }
    return $common
}

proc lane_of {pin} {
    if {[is_port $pin] || ![regexp {^g_lane\[([0-9]+)\]} [get_full_name [cell_of $pin]] -> lane]} { return "" }
    return $lane
}

# Chains
# A chain is the tree of hold buffers below a root whose input comes from outside the chain. Each
# load of a chain that is not itself a hold buffer leads to one fixed endpoint.
set roots {}
set children {}
foreach cell $buffers {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] && [is_hold_buffer $driver]} {
        dict lappend children [get_full_name [cell_of $driver]] $cell
    } else {
        lappend roots $cell
    }
}
puts "chains: [llength $roots] roots"

proc hold_path {endpoint through} {
    set ends [find_timing_paths -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        foreach point [get_property [lindex $ends 0] points] {
            if {[get_property $point pin] eq $through} { return [lindex $ends 0] }
        }
    }

    # The worst path into the endpoint comes another way, so the path through the chain is asked for.
    incr ::detours
    lindex [find_timing_paths -through $through -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1] 0
}

# Clocks of a hold path: its startpoint, the skew, how launch and capture sit in the tree, and the
# launch clock's delay below their common pin
# Skew is the capture clock's late arrival less the launch clock's early one, less the credit for
# their common branch. A port's budget counts from the mean clock arrival at the registers, which
# stands in for the launch clock there.
set mean_arrival {}
proc clocks_of {end} {
    set start [get_property $end startpoint]
    set capture [get_property $end endpoint_clock_pin]
    set capture_arrival [sta::format_time [$end target_clk_delay] 3]
    if {[is_port $start]} {
        set clock [get_full_name [get_property $end startpoint_clock]]
        if {![dict exists $::mean_arrival $clock]} { dict set ::mean_arrival $clock [mean_clock_arrival $clock] }
        return [list $start [expr {$capture_arrival - [dict get $::mean_arrival $clock]}] [relation "" $capture] ""]
    }

    # The launch clock pin stands right after the startpoint in the path's pins, which run backward.
    set pins [[$end path] pins]
    set position [lsearch -exact $pins $start]
    if {$position < 0 || $position + 1 >= [llength $pins]} { fail "no launch clock on the path from [get_full_name $start]" }
    set launch [lindex $pins $position+1]
    set launch_tree [lreverse [lrange $pins $position+1 end]]
    set capture_tree [lreverse [[$end target_clk_path] pins]]
    set common [common_pin $launch_tree $capture_tree]
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
    set early [get_property $launch arrival_min_rise]
    list $start [expr {$capture_arrival - $early - $credit}] [relation $launch $capture] \
        [expr {$early - [get_property $common arrival_min_rise]}]
}

set classes {{scan shift} {SRAM inputs} {SRAM outputs} {input ports} {between lanes} {gated and free branches} {same branch}}
set relations {{same leaf net} {both free} {same gate} {gated and free} {two gates} {from a port}}
set paths {}
set buffer_class {}
set detours 0
foreach root $roots {
    set root_input [get_pins -of_objects $root -filter "direction == input"]

    # Buffers of the chain and the loads below each one
    set order [list $root]
    set below {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        set cell [lindex $order $index]
        set name [get_full_name $cell]
        foreach load [loads [driven_net $cell]] {
            if {![is_hold_buffer $load]} { dict lappend below $name $load }
        }
        if {[dict exists $children $name]} { lappend order {*}[dict get $children $name] }
    }

    # Endpoint and worst hold path of each load
    set load_class {}
    foreach {name chain_loads} $below {
        foreach load $chain_loads {
            set endpoint [endpoint_of $load]
            set end [hold_path $endpoint $root_input]
            if {$end eq ""} { fail "no hold path from [get_full_name $root_input] to [get_full_name $endpoint]" }
            lassign [clocks_of $end] start skew clocks apart

            # Delay of the hold buffers on the path
            set first ""
            set last ""
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {$pin eq $root_input} { set first [get_property $point arrival] }
                if {[is_hold_buffer $pin] && [get_property $pin direction] eq "output"} { set last [get_property $point arrival] }
            }
            if {$first eq "" || $last eq ""} { fail "the hold path to [get_full_name $endpoint] misses its chain" }
            set chain_delay [expr {$last - $first}]
            set slack [sta::format_time [$end slack] 3]
            set check [sta::format_time [$end margin] 3]

            # Class of the path
            if {[regexp {^SDF} [ref_of $endpoint]] && [get_property $endpoint lib_pin_name] eq "SI"} {
                set class {scan shift}
            } elseif {[is_macro $endpoint]} {
                set class {SRAM inputs}
            } elseif {[is_macro $start]} {
                set class {SRAM outputs}
            } elseif {[is_port $start]} {
                set class {input ports}
            } elseif {[lane_of $start] ne "" && [lane_of $endpoint] ne "" && [lane_of $start] ne [lane_of $endpoint]} {
                set class {between lanes}
            } elseif {$clocks in {{gated and free} {two gates}}} {
                set class {gated and free branches}
            } else {
                set class {same branch}
            }
            dict lappend paths $class [dict create start [get_full_name $start] end [get_full_name $endpoint] \
                clocks $clocks skew $skew apart $apart check $check after $slack before [expr {$slack - $chain_delay}] \
                chain $chain_delay]
            dict set load_class [get_full_name $load] [list $slack $class $clocks]
        }
    }

    # Each buffer takes the class of the worst path below it.
    foreach cell [lreverse $order] {
        set name [get_full_name $cell]
        set candidates {}
        if {[dict exists $below $name]} {
            foreach load [dict get $below $name] { lappend candidates [dict get $load_class [get_full_name $load]] }
        }
        if {[dict exists $children $name]} {
            foreach child [dict get $children $name] { lappend candidates [dict get $buffer_class [get_full_name $child]] }
        }
        if {![llength $candidates]} { fail "hold buffer $name drives nothing" }
        dict set buffer_class $name [lindex [lsort -real -index 0 $candidates] 0]
    }
}
puts "paths: $detours of them not the worst into their endpoint, so traced through their chain"

# Tables
proc median {values} {
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    if {![llength $values]} { return "" }
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} { return [lindex $values $middle] }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}
proc figure {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
proc column {rows key} { lmap row $rows { dict get $row $key } }
proc rows_of {class {clocks ""}} {
    if {![dict exists $::paths $class]} { return {} }
    set rows [dict get $::paths $class]
    if {$clocks eq ""} { return $rows }
    lmap row $rows { expr {[dict get $row clocks] eq $clocks ? $row : [continue]} }
}

set counts {}
dict for {name entry} $buffer_class {
    lassign $entry slack class clocks
    dict incr counts $class
    dict incr counts "$class/$clocks"
}
proc count_of {key} { expr {[dict exists $::counts $key] ? [dict get $::counts $key] : 0} }

# Medians over the paths (ps). Hold is the endpoint's own hold time. The slack before is the slack
# less the hold buffers' delay on the path. A path is failing when that is negative, and within the
# margin when it is under the repair's 5 ps. Apart is the launch clock's delay below the pin it
# shares with the capture clock.
proc failing {rows low high} {
    llength [lmap row $rows { expr {[dict get $row before] >= $low && [dict get $row before] < $high ? 1 : [continue]} }]
}
proc table_row {title count rows} {
    set medians [lmap key {check skew apart before after chain} { figure [median [column $rows $key]] }]
    puts [format $::format $title $count [llength $rows] [failing $rows -inf 0] [failing $rows 0 5] {*}$medians]
}
set format "%-28s %7s %6s %7s %6s %6s %6s %6s %7s %6s %6s"
set heading [list buffers paths failing margin hold skew apart before after chain]
puts ""
puts [format $format class {*}$heading]
set total 0
foreach class $classes {
    incr total [count_of $class]
    table_row $class [count_of $class] [rows_of $class]
}
puts [format $format total $total [llength [concat {*}[dict values $paths]]] "" "" "" "" "" "" "" ""]

puts ""
puts [format $format "class, clock branches" {*}$heading]
foreach class $classes {
    foreach clocks $relations {
        set rows [rows_of $class $clocks]
        if {[llength $rows]} { table_row "[string range $class 0 11], $clocks" [count_of "$class/$clocks"] $rows }
    }
}

# Startpoints of the scan shift paths and of the port paths
set starts {}
foreach row [rows_of {scan shift}] {
    set start [dict get $row start]
    if {[string match scan_in* $start]} {
        dict incr starts "scan shift from a scan_in port"
    } elseif {[regexp {/QN?$} $start]} {
        dict incr starts "scan shift from a flop"
    } else {
        dict incr starts "scan shift from $start"
    }
}
foreach row [rows_of {input ports}] { dict incr starts "input port [regsub {\[.*} [dict get $row start] {}]" }
puts ""
dict for {start count} $starts { puts [format "%-40s %6d paths" $start $count] }

# Every scan shift pair
# The pairs that needed no hold buffer show how far the skew alone tells the ones that did.
set fixed {}
foreach row [rows_of {scan shift}] { dict set fixed [dict get $row end] 1 }
set pairs {}
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SI"]
if {![llength $scan_inputs]} { fail "no scan flop SI pins" }
foreach pin $scan_inputs {
    set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} { fail "no hold path to [get_full_name $pin]" }
    lassign [clocks_of $end] start skew clocks apart
    set bin [expr {$skew < 0 ? "below 0" : $skew < 10 ? "0 to 10" : $skew < 20 ? "10 to 20" : $skew < 30 ? "20 to 30" : "30 and over"}]
    set row [dict create clocks $clocks skew $skew apart $apart buffered [dict exists $fixed [get_full_name $pin]]]
    dict lappend pairs $clocks $row
    dict lappend pairs "skew $bin" $row
}
set format "%-26s %7s %9s %11s %11s %11s %11s"
puts ""
puts [format $format "scan shift pairs" pairs buffered "skew, yes" "skew, no" "apart, yes" "apart, no"]
foreach key [concat $relations {{skew below 0} {skew 0 to 10} {skew 10 to 20} {skew 20 to 30} {skew 30 and over}}] {
    if {![dict exists $pairs $key]} continue
    set yes [lmap row [dict get $pairs $key] { expr {[dict get $row buffered] ? $row : [continue]} }]
    set no [lmap row [dict get $pairs $key] { expr {[dict get $row buffered] ? [continue] : $row} }]
    puts [format $format $key [llength [dict get $pairs $key]] [llength $yes] [figure [median [column $yes skew]]] \
        [figure [median [column $no skew]]] [figure [median [column $yes apart]]] [figure [median [column $no apart]]]]
}

# SRAM clock pins against the registers
# The macro clock pins hang one stage above the leaves so that they are clocked early.
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "is_clock == 1"]
if {![llength $macro_pins]} { fail "no SRAM clock pins" }
set early [lmap pin $macro_pins { get_property $pin arrival_min_rise }]
set late [lmap pin $macro_pins { get_property $pin arrival_max_rise }]
puts ""
puts [format "SRAM clock pins: %d, arrival %.1f to %.1f ps early and %.1f to %.1f ps late, registers' mean %.1f ps" \
    [llength $macro_pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [tcl::mathfunc::min {*}$late] \
    [tcl::mathfunc::max {*}$late] [mean_clock_arrival clk]]

# Worst path before repair of each class
puts ""
foreach class $classes {
    set rows [rows_of $class]
    if {![llength $rows]} continue
    set row [lindex [lsort -real -index 1 [lmap row $rows { list $row [dict get $row before] }]] 0 0]
    puts [format "%-26s %s -> %s, %s, skew %s, slack %s before, %s after" $class [dict get $row start] [dict get $row end] \
        [dict get $row clocks] [figure [dict get $row skew]] [figure [dict get $row before]] [figure [dict get $row after]]]
}

if {$total != [llength $buffers]} { fail "$total of [llength $buffers] hold buffers classified" }
puts "hold classes: [llength $buffers] hold buffers in [llength $classes] classes"
