# Ports, limits and derates of both modes (ps, fF)

# Slew limits
set_max_transition 120 [current_design]
set_max_transition 80 -clock_path [all_clocks]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Corner
# Sign-off names the corner in SIGNOFF_CORNER. The layout flow and synthesis time at the slow
# corner unless they set it themselves.
if {[info exists ::SIGNOFF_CORNER]} {
    set corner $::SIGNOFF_CORNER
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
} else {
    set corner SS
}
switch -- [string toupper $corner] {
    SS - WC {
        set cell_late {1.09 1.09}
        set macro_late 1.14
    }
    FF - BC {
        set cell_late {1.05 1.08}
        set macro_late 1.10
    }
    TT - TC {
        set cell_late {1.05 1.05}
        set macro_late 1.10
    }
    default {
        error "vaportrail constraints: unknown corner $corner"
    }
}

# Aging and on-chip variation
# The late cell derate carries 5% of variation plus the aging of the mission profile (4% on all
# cells at SS, 3% on clock cells at FF). The macros have a typical view only, so they take a wider
# window that covers the process corner too.
set_timing_derate -late -data -cell_delay [lindex $cell_late 0]
set_timing_derate -late -clock -cell_delay [lindex $cell_late 1]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay $macro_late $macros
set_timing_derate -early -cell_delay 0.90 $macros

# Scan ports by clock
# Chains 0 to 14 shift the clk registers and chain 15 the hclk registers.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_scan_in [get_ports $clk_scan_in]
set clk_scan_out [get_ports $clk_scan_out]
set hclk_scan_in [get_ports {scan_in[15]}]
set hclk_scan_out [get_ports {scan_out[15]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]
