# Netlist of a DEF for the equivalence check: openroad -exit -no_init def_netlist.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
read_def $::env(DEF)

# Tap, fill and decap cells have no function and no Liberty model, so they stay out.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
