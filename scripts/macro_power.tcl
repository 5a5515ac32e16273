# Macro power estimates by the routed layout's macro counts (DEF, LIMITS), with the static IR drop
# of a sign-off report on the same DEF (REPORT, DEF_SHA256) where one is given

proc fail {text} {
    puts stderr "FAIL macro power: $text"
    exit 1
}

# Estimates of the limits
set estimates {}
set channel [open $::env(LIMITS)]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} continue
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> name milliwatts]} {
        dict set estimates $name $milliwatts
    }
}
close $channel
if {![dict size $estimates]} { fail "no \[power.macro_mw\] in $::env(LIMITS)" }

# Macro counts of the layout
set counts [dict map {name milliwatts} $estimates { expr 0 }]
set channel [open $::env(DEF)]
set inside 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*- \S+ (\S+)} $line -> master] && [dict exists $counts $master]} {
        dict incr counts $master
    }
}
close $channel
if {!$inside} { fail "no components in $::env(DEF)" }

puts "Macro power estimates of [file tail $::env(DEF)]"
puts ""
puts [format "%-20s %-8s %6s %10s %10s" macro size count estimate total]
set all_count 0
set all_power 0.0
dict for {name milliwatts} $estimates {
    set count [dict get $counts $name]
    set size [expr {[regexp {(\d+x\d+)} $name -> words] ? $words : ""}]
    puts [format "%-20s %-8s %6d %7.1f mW %7.1f mW" $name $size $count $milliwatts [expr {$count * $milliwatts}]]
    incr all_count $count
    set all_power [expr {$all_power + $count * $milliwatts}]
}
puts [format "%-20s %-8s %6d %10s %7.1f mW" "all macros" "" $all_count "" $all_power]

# Static IR drop of sign-off
# Sign-off adds each estimate to the macro's own power from the workload, so the drop is an
# estimate as well: the SRAM views are typical only.
puts ""
if {![info exists ::env(REPORT)] || ![file readable $::env(REPORT)]} {
    puts "No sign-off report: the static IR drop is not given."
    exit 0
}
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
regexp {"version":\s*"([^"]*)"} $report -> version
regexp {"verdict":\s*"([^"]*)"} $report -> verdict
set signed ""
regexp {"[^"]*final\.def":\s*"([0-9a-f]+)"} $report -> signed
if {![info exists ::env(DEF_SHA256)] || $signed ne $::env(DEF_SHA256)} {
    puts "The sign-off report $::env(REPORT) judged another DEF (SHA-256 $signed), so its IR drop is not given."
    exit 0
}
set rails [regexp -all -inline {"name":\s*"drop/(\w+)",\s*"status":\s*"(\w+)",\s*"text":\s*"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV} $report]
if {![llength $rails]} { fail "no IR drop in $::env(REPORT)" }
foreach figure {power_mw macro_power_mw} {
    set $figure [expr {[regexp "\"$figure\":\\s*(\[0-9.\]+)" $report -> value] ? $value : "?"}]
}
puts "Static IR drop (estimate: SRAM views typical only) from sign-off $version, verdict $verdict, on this DEF"
puts [format "(SHA-256 %s), with %.1f mW in all, %.1f mW of it in the macros:" $signed $power_mw $macro_power_mw]
puts ""
puts [format "%-6s %8s %9s %8s %8s %s" rail supply drop share limit status]
foreach {-> rail status share limit millivolts} $rails {
    set volts [expr {$millivolts / $share / 10.0}]
    puts [format "%-6s %6.2f V %6.2f mV %7.2f%% %7.1f%% %s" $rail $volts $millivolts $share $limit $status]
}
