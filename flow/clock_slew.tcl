# Register clock-pin slew and the worst slew on any clock net of a routed database (DB) at one corner
# (TIMING_CORNER, default TT), with parasitics extracted from its wires: a quick look while working
# on the clock tree, beside the sign-off checks that judge it. REPORTS names the folder for the SPEF
# and the report.

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "TT"}]
set limit 60.0
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $libs/$file
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
read_db $::env(DB)
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/vaportrail_func.sdc
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(REPORTS)/clock_slew_$corner.spef
write_spef $spef
read_spef $spef

# Slew in the libraries' time unit, ps
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
        puts "clock slew: no timing pin for [$inst getName]/CLK"
        exit 1
    }
    lappend rows [list [get_property $pin slew_max] [$inst getName]]
}
if {![llength $rows]} {
    puts "clock slew: no register in the database"
    exit 1
}
set rows [lsort -real -decreasing -index 0 $rows]
set over 0
foreach row $rows { if {[lindex $row 0] > $limit} { incr over } }
set channel [open $::env(REPORTS)/clock_slew_$corner.txt w]
puts $channel [format "register clock pins %d at %s, over %.0f ps: %d" [llength $rows] $corner $limit $over]
foreach row [lrange $rows 0 19] { puts $channel [format "%6.1f %s" {*}$row] }

# Every input pin on a clock net, against the constraints' clock transition of 80 ps
set worst {0.0 ""}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
    }
}
puts $channel [format "worst clock-net pin at %s: %.1f ps (%s), clock transition limit 80 ps" $corner {*}$worst]
close $channel
puts [exec cat $::env(REPORTS)/clock_slew_$corner.txt]
