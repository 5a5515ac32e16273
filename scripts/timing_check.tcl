# Constraints and slack of a routed DEF (DEF, SPEF) in one mode (MODE) at one corner (CORNER)
# Exits 1 on an unmatched name, an unconstrained endpoint or negative slack that signoff/pending
# does not list.

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Libraries of the corner
# The macros have a typical view only, which the constraints derate by corner.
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
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL timing check: cannot read the DEF ($message)"
    exit 1
}

# Names that match nothing
# Each object query in the constraints is checked pattern by pattern, and one that finds nothing is
# reported with its file and line. Queries made inside helpers that the constraints source are left
# to those helpers.
set unmatched {}
set this_script [file normalize [info script]]
proc query_site {} {
    for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict exists $frame file] && [file normalize [dict get $frame file]] ne $::this_script} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
    }
    list [info script] $::sta::include_line
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::original_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [::original_COMMAND {*}$args]
        lassign [query_site] file line
        if {[file extension $file] ne ".sdc" || "-quiet" in $args || "-of_objects" in $args} { return $result }
        set options {}
        set patterns {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                set patterns $word
            }
        }
        foreach pattern $patterns {
            if {![llength [::original_COMMAND {*}$options -quiet $pattern]]} {
                lappend ::unmatched "[file tail $file]:$line COMMAND $pattern"
            }
        }
        return $result
    }]
}

# Parasitics first: the constraints place the port budgets at the registers' mean clock arrival,
# which they measure when they are read, so the routed wires must be known by then. Read after
# them, the budgets came from arrivals without wire delay (a reference register at 168.8 ps at FF,
# where sign-off's is at 197.0 ps), and inputs showed hold misses that sign-off did not.
if {![info exists ::env(SPEF)] || [catch {read_spef $::env(SPEF)} message]} {
    puts "FAIL timing check: no parasitics to read ([expr {[info exists ::env(SPEF)] ? $message : {SPEF is not set}}])"
    exit 1
}

# Constraints of the mode
# Sign-off's functional mode holds scan_en low, so the flow's setting that frees it is dropped here.
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $project/constraints/vaportrail_$mode.sdc
set_propagated_clock [all_clocks]

# The timer passes no clock edge through a clock gate whose test enable is held at 1, so in the
# shift mode every register behind a gate would go untimed. There the value of scan_en is held at
# the scan flops' select pins instead of at the port: the gates pass the clock, their enables are
# timed as data, and any other logic that scan_en reaches is timed both ways, which is the
# stricter reading.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_selects [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "name == SE"]
    if {![llength $scan_selects]} {
        puts "FAIL timing check: no scan flop select pins to hold in the shift mode"
        exit 1
    }
    set_case_analysis 1 $scan_selects
    puts "shift: scan_en held at [llength $scan_selects] scan flop select pins"
}

foreach entry [lsort -unique $unmatched] { fail "sdc: $entry matches nothing" }
puts "sdc: [llength [lsort -unique $unmatched]] names that match nothing"

# Constrained endpoints
# The timer's own setup check: endpoints without a constraint, registers without a clock, ports
# without a delay, registers on more than one clock, loops and generated clocks without a source.
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    set objects [lrange $problem 1 end]
    fail "constrained: [lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
}
puts "constrained: [llength $problems] kinds of problem"

# Slack
# A negative figure passes only when signoff/pending holds a row for it, as NAME:slack or
# NAME:slack:ITEM with ITEM like setup/func/SS, where NAME and ITEM may hold wildcards.
set rows {}
set pending $project/signoff/pending
if {[file readable $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)} $line -> key]} { lappend rows [split $key :] }
    }
    close $channel
}
proc listed {item} {
    foreach row $::rows {
        lassign $row name check pattern
        if {![string match $name vaportrail] || $check ne "slack"} continue
        if {[llength $row] == 2 || [string match $pattern $item]} { return 1 }
    }
    return 0
}

foreach {kind min_max} {setup max hold min} {
    set worst [sta::worst_slack -$min_max]
    set total [sta::total_negative_slack -$min_max]
    set item $kind/$mode/$corner
    puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $item $worst $total]
    if {$worst >= 0} continue
    report_checks -path_delay $min_max -group_path_count 5 -slack_max 0 -format end
    if {[listed $item]} {
        puts "listed in signoff/pending: $item"
    } else {
        fail [format "slack: %s at %.1f ps, not in signoff/pending" $item $worst]
    }
}

if {$failures} {
    puts "timing check $mode $corner: $failures failures"
    exit 1
}
puts "timing check $mode $corner: passed"
