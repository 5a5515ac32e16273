# Functional mode of vaportrail (ps, fF)

set clk_period 904.224
set hclk_period 2500.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# The layout flow exports SCAN_EN_FREE=1 to leave scan_en free, so that the shift paths get their
# hold repair at the functional period.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) != 1} {
    # Functional mode holds scan_en low: no scan path is timed and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en only changes between shifts, which run at the 10 ns test clock, so the layout leaves
    # its setup at the functional period out and keeps its hold.
    set_false_path -setup -from [get_ports scan_en]
}

source [file join [file dirname [info script]] vaportrail_common.sdc]

# Covariance link
set_input_delay {*}$clk_outside -max 360 [get_ports {cov_valid cov_data[*] cov_last}]
set_input_delay {*}$clk_outside -min 0 [get_ports {cov_valid cov_data[*] cov_last}]
set_output_delay {*}$clk_outside -max 450 [get_ports cov_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports cov_ready]

# Report link
set_input_delay {*}$clk_outside -max 360 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$clk_outside -max 450 [get_ports {rpt_valid rpt_data[*] rpt_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rpt_valid rpt_data[*] rpt_last}]

# AHB-Lite slave and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan ports, a quarter of the period
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

# scan_en also reaches the hclk registers, so it has a budget against hclk as well.
set_input_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# Resets
# rst_n is asserted and released without a relation to clk, and every pin it reaches directly
# belongs to a synchronizer or a port gate. It gets no recovery or removal check and must reach its
# synchronizers, the core-reset flag in hclk and the two gated outputs within one clk period.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous release into synchronizers, bounded
set_false_path -hold -from [get_ports rst_n] ;# asynchronous release into synchronizers, no removal check

# hresetn is released synchronously to hclk, as AHB-Lite requires, with the bus inputs' budget. The
# address-phase capture flop, which hresetn clears directly, must see the release at a known edge,
# so its recovery and removal are timed. The two synchronizers are left out: the one in hclk takes
# an asynchronous assertion and stays correct when its first stage resolves late, and the bus-reset
# flag in clk has no relation to hclk at all.
set_input_delay {*}$hclk_outside -max 1100 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
set hresetn_synchronizers [get_cells {u_rst_hclk.u_stage1 u_rst_hclk.u_stage2 u_registers.u_bus_flag.u_stage1 u_registers.u_bus_flag.u_stage2}]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_synchronizers ;# synchronizer inputs, bounded
set_false_path -hold -from [get_ports hresetn] -to $hresetn_synchronizers ;# synchronizer inputs, no removal check

# Clock-domain crossings
# clk and hclk are asynchronous. Configuration, status and the core-reset flag cross through
# synchronizers with held data words, so only the skew between the bits of a word matters: each
# crossing is bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] ;# held words, bounded skew
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# asynchronous clocks
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] ;# held words, bounded skew
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# asynchronous clocks
