# Synthesis of vaportrail with some units as black boxes, for the mutant proofs:
# gatesyn tools/mutants/boxed_synth.tcl FILE_LIST NETLIST STAGES THREADS MODULE..
#
# Cells, registers and hierarchy are set as in tools/synth.tcl, so that the flops keep the names
# of their registers, which the hints use. No constraints are read, and the effort is the lowest,
# because only the logic matters here.

set boxes [lassign $argv file_list netlist stages threads]
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

set_thread_count $threads

# Slow corner, LVT and SLVT; macros last
foreach tag {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $libs/fakeram_256x64.lib $libs/fakeregfile_128x64.lib $libs/fakeram7_256x32.lib

# Cells and registers as in the flow's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG* DFFASRHQN*}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# Design with the boxes
set sources {}
foreach line [split [read [set channel [open $file_list]]] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} continue
    lappend sources $line
}
close $channel
set options {-boxes_by_parameters}
foreach box $boxes { lappend options -blackbox $box }
read_rtl -top vaportrail {*}$options {*}$sources

synthesize -effort 0 -stages $stages
write_netlist -flat -paths $netlist
