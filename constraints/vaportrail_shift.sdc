# Scan shift mode of vaportrail (ps, fF)

set test_period 10000.0
set port_budget 2500.0

# Test clock on both clock ports
create_clock -name clk -period $test_period [get_ports clk]
set_clock_uncertainty -setup 75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $test_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Scan enable
# Shift holds scan_en high, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] vaportrail_common.sdc]

# Ports of the clk registers
set clk_inputs [concat [get_ports {cov_valid cov_data[*] cov_last rpt_ready scan_en}] $clk_scan_in]
set clk_outputs [concat [get_ports {cov_ready rpt_valid rpt_data[*] rpt_last}] $clk_scan_out]
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the hclk registers
set hclk_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$hclk_outside -max $port_budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $port_budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs
set_input_delay {*}$hclk_outside -max $port_budget $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max $port_budget $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out

# Resets
# rst_n stays asynchronous in shift and is bounded to one test period, port budget included.
# hresetn is released synchronously to hclk as in the functional mode: the capture flop has its
# recovery and removal timed, and only the two synchronizers it reaches are bounded instead.
set_input_delay {*}$clk_outside -max $port_budget [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$hclk_outside -max $port_budget [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
set_max_delay $test_period -ignore_clock_latency -from [get_ports rst_n] ;# asynchronous release into synchronizers, bounded
set_false_path -hold -from [get_ports rst_n] ;# asynchronous release into synchronizers, no removal check
set hresetn_synchronizers [get_cells {u_rst_hclk.u_stage1 u_rst_hclk.u_stage2 u_registers.u_bus_flag.u_stage1 u_registers.u_bus_flag.u_stage2}]
set_max_delay $test_period -ignore_clock_latency -from [get_ports hresetn] -to $hresetn_synchronizers ;# synchronizer inputs, bounded
set_false_path -hold -from [get_ports hresetn] -to $hresetn_synchronizers ;# synchronizer inputs, no removal check

# Clock-domain crossings
# The two clock ports come from separate tester channels and their trees are not balanced against
# each other. Chains never cross between them, so a crossing carries no shift data: each one is
# bounded to one test period and has no hold check.
set_max_delay $test_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] ;# no shift data, bounded
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk] ;# unbalanced test clock trees
set_max_delay $test_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] ;# no shift data, bounded
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk] ;# unbalanced test clock trees
