# Vaportrail-EVT sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Planned size is about 78,000 instances as placed; the ceiling is twice that
cells = 156000

[limits]
ir_drop_pct = 2.0

# Signals on M1-M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# Macro power estimates for the static drop
[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.5
fakeram7_256x32 = 1.5

# Data slew at SS; the 80 ps clock limit is set in the constraints
[timing]
max_slew_ns = 0.12

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904224
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# Covariance link
[[timing.port]]
name = "cov_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

# Report link
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

# AHB-Lite slave and interrupt
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]

# Scan ports, a quarter of the period of their clock in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Every other port in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the workload run at 8 lanes
[[goal]]
figure = "bench_subband_cycles"
max = 16000

[[goal]]
figure = "bench_report_cycles"
max = 309657

# Outline fixed at RTL freeze: 2:1, 386.10 x 193.05 um from 62% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 74537
