# Threshold voltage mix of a placed or routed DEF (DEF): share of SLVT instances

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL Vt mix: cannot read the DEF ($message)"
    exit 1
}

set limit 32.0

# Instances by threshold
# Taps, fill and decap cells carry a threshold in their names but no logic, so they are counted
# apart. The cell name's suffix gives the threshold (_L, _SL, _R, _SRAM).
set counts {}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr unknown [$master getName]
    }
}

set names {L LVT SL SLVT R RVT SRAM SRAM}
set total [tcl::mathop::+ 0 {*}[dict values $counts] {*}[dict values $unknown]]
puts [format "%-8s %10s %7s" threshold instances share]
foreach {flavour name} $names {
    set count [expr {[dict exists $counts $flavour] ? [dict get $counts $flavour] : 0}]
    puts [format "%-8s %10d %6.1f%%" $name $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
}
puts [format "%-8s %10d" all $total]
puts "not counted: $macros macros, $physical taps, fill and decap cells"

set failures 0
if {[dict size $unknown]} {
    puts "FAIL Vt mix: cells of no known threshold: [dict keys $unknown]"
    incr failures
}
if {!$total} {
    puts "FAIL Vt mix: the DEF holds no standard cells"
    exit 1
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {100.0 * $slvt / $total}]
puts [format "SLVT share: %.1f%% of %d instances, limit %.0f%%" $share $total $limit]
if {$share > $limit} {
    puts [format "FAIL Vt mix: SLVT share %.1f%% above %.0f%%" $share $limit]
    incr failures
}
if {$failures} {
    puts "Vt mix: $failures failures"
    exit 1
}
puts "Vt mix: passed"
