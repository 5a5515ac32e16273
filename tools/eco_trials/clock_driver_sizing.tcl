# Trial ECO, not part of the flow or CI: the drivers of the clock nets with a pin over 74 ps at SS
# (the router's extraction) are sized two steps up, and the router places and routes the changed
# cells again. The layout no longer needs it: flow/clock_repair.tcl makes such edits a stage.
#
# Runs on a copy of the routed database before fill (5_2_route.odb) that the flow of commit d22f866
# builds: ECO_DB names it, ECO_OUT the folder for the SPEF before and after and the edited
# database, PROJECT_DIR the checkout (tools/eco_trials/README.rst).

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] { read_liberty $libs/$file }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
read_db $::env(ECO_DB)
set ::env(SIGNOFF_CORNER) SS
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/vaportrail_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
proc worst_clock_pins {limit} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set n [[$inst findITerm Y] getNet]
    if {$n eq "NULL" || [$n getSigType] ne "CLOCK"} continue
    set worst 0
    foreach p [get_pins -of_objects [get_nets [$n getName]]] { set s [get_property $p slew_max]; if {$s > $worst} { set worst $s } }
    if {$worst > $limit} { lappend rows [list $worst $inst] }
  }
  return [lsort -real -decreasing -index 0 $rows]
}
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUT)/before.spef
read_spef $::env(ECO_OUT)/before.spef
set before [worst_clock_pins 74]
foreach r $before { puts [format "BEFORE %.1f %s %s" [lindex $r 0] [[lindex $r 1] getName] [[[lindex $r 1] getMaster] getName]] }
set ladder {BUFx2 BUFx3 BUFx4f BUFx6f BUFx12f BUFx16f BUFx24}
follow_edits
foreach r $before {
  set inst [lindex $r 1]
  set m [[$inst getMaster] getName]
  regsub {_ASAP7_75t_.*} $m {} base
  set k [lsearch $ladder $base]
  if {[string match HB* $base]} { set k 2 }
  if {$k < 0 || $k >= [llength $ladder]-1} { puts "NOSIZE [$inst getName] $m"; continue }
  set next [lindex $ladder [expr {min($k+2, [llength $ladder]-1)}]]_ASAP7_75t_L
  $inst swapMaster [[ord::get_db] findMaster $next]
  puts "SIZE [$inst getName] $m -> $next"
}
set result [follow_edits -detailed -extract_args "-ext_model_file $rules"]
puts "FOLLOW $result"
extract_parasitics -ext_model_file $rules
write_spef $::env(ECO_OUT)/after.spef
read_spef $::env(ECO_OUT)/after.spef
foreach r [worst_clock_pins 70] { puts [format "AFTER %.1f %s %s" [lindex $r 0] [[lindex $r 1] getName] [[[lindex $r 1] getMaster] getName]] }
report_worst_slack -max
write_db $::env(ECO_OUT)/after.odb
