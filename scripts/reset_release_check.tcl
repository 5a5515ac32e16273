# Bus reset release: every pin that hresetn reaches directly must have its recovery and removal
# timed against hclk, except the stages of the two synchronizers. Reads the synthesized netlist
# (NETLIST) with the constraints of one mode (SDC) at SS, and exits 1 on a miss.

set platform $::env(PLATFORM_DIR)
set failures 0

proc fail {text} {
    puts "FAIL reset release: $text"
    incr ::failures
}

# Libraries and netlist
set libs $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach file [list asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $libs/$file
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_liberty $libs/$macro.lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} { read_lef $platform/lef/$macro.lef }
if {[catch {read_verilog $::env(NETLIST); link_design vaportrail} message]} {
    puts "FAIL reset release: cannot read the netlist ($message)"
    exit 1
}

set ::env(SIGNOFF_CORNER) SS
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC)

# Endpoints of hresetn
set synchronizers {u_rst_hclk.u_stage1 u_rst_hclk.u_stage2 u_registers.u_bus_flag.u_stage1 u_registers.u_bus_flag.u_stage2}
set capture_pin u_registers.u_capture_valid/RESETN
set timed {}
foreach {min_max role} {max recovery min removal} {
    set ends [find_timing_paths -from [get_ports hresetn] -path_delay $min_max -group_path_count 1000 -endpoint_path_count 1]
    puts "$role: [llength $ends] endpoints reached from hresetn"
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {[file dirname $pin] in $synchronizers} continue
        if {[$end is_path_delay] || ![$end is_check] || [$end check_role] ne $role} {
            fail "$pin has no $role check against a clock edge (check [$end check_role], path delay [$end is_path_delay])"
            continue
        }
        lappend timed $role:$pin
        puts "$role: $pin timed against [get_name [$end target_clk]]"
    }
}
foreach role {recovery removal} {
    if {"$role:$capture_pin" ni $timed} {
        fail "$capture_pin has no $role check from hresetn"
    }
}

if {$failures} {
    puts "reset release: $failures failures"
    exit 1
}
puts "reset release: passed"
