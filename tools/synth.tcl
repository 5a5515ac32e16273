# Synthesis of vaportrail with gatesyn: gatesyn tools/synth.tcl FILE_LIST NETLIST REPORTS [STAGES]

lassign $argv file_list netlist reports stages
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count 4

# Slow corner, LVT and SLVT; macros last, since the first library sets the units
foreach vt {L SL} {
    set tag [dict get {L LVT SL SLVT} $vt]
    read_liberty $libs/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_liberty $libs/fakeram_256x64.lib $libs/fakeregfile_128x64.lib $libs/fakeram7_256x32.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeram7_256x32.lef

# Cells
# Every inferred flop must be a DFFHQN, whose scan twin SDFH the layout swaps in. Clock gates and
# the reset synchronizer flops are instantiated by their wrappers and stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers as written
# Registers that are constant or equal from reset on stay, so that the sign-off RTL check can pair
# every flop of the netlist with its register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names in the flat netlist, so that cells can be counted by unit.
set_keep_hierarchy -all -across

# Design
set sources {}
set defines {}
foreach line [split [read [set channel [open $file_list]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} continue
    if {[string match +define+* $line]} {
        lappend defines {*}[lrange [split $line +] 2 end]
    } else {
        lappend sources $line
    }
}
close $channel
set options {}
foreach define $defines { lappend options -define $define }
if {[info exists ::env(LANES)]} { lappend options -parameter LANES=$::env(LANES) }
read_rtl -top vaportrail {*}$options {*}$sources

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/vaportrail_func.sdc

# Options of synthesize, from SYNTH_OPTIONS where a run record compares others
set options {-effort high}
if {[info exists ::env(SYNTH_OPTIONS)]} { set options $::env(SYNTH_OPTIONS) }
# The inner stages guide the equivalence check and leave the netlist as it is.
if {$stages ne ""} { lappend options -stages $stages }
synthesize {*}$options

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist -flat -paths $netlist
