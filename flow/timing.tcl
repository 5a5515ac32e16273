# Timing of a database (DB) in the functional mode, with wires estimated from the placement or,
# with PARASITICS=extract, extracted from the routed wires. TIMING_CORNER (SS or FF) picks the
# libraries and derates, STAGE names the reports in REPORTS, and CLOCK_TREE_BUILT=1 times a
# database with its clock tree.

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/$file
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
read_db $::env(DB)

# Functional mode as sign-off reads it, with scan_en held low
set ::env(SIGNOFF_CORNER) $corner
unset -nocomplain ::env(SCAN_EN_FREE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} { set ::clock_tree_built 1 }
read_sdc $::env(PROJECT_DIR)/constraints/vaportrail_func.sdc
source $platform/setRC.tcl
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(REPORTS)/${stage}.spef
    read_spef $::env(REPORTS)/${stage}.spef
} else {
    estimate_parasitics -placement
}

set reports $::env(REPORTS)
report_worst_slack -max > $reports/${stage}_wns.txt
report_tns >> $reports/${stage}_wns.txt
report_worst_slack -min >> $reports/${stage}_wns.txt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_paths.txt
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format end > $reports/${stage}_ends.txt
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.txt
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end > $reports/${stage}_hold_ends.txt
report_clock_skew > $reports/${stage}_skew.txt
# Failing ends by unit
set channel [open $reports/${stage}_ends.txt]
set units {}
foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s.*\s(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} continue
    if {![regexp {^(g_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)\.} $pin -> unit]} { set unit top }
    dict lappend units $unit $slack
}
close $channel
set channel [open $reports/${stage}_units.txt w]
puts $channel [format "%-20s %8s %8s %10s" unit failing worst tns]
dict for {unit slacks} $units {
    puts $channel [format "%-20s %8d %8.1f %10.1f" $unit [llength $slacks] [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}
close $channel
puts [exec cat $reports/${stage}_wns.txt $reports/${stage}_units.txt]
