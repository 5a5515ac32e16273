# Sign-off configuration of the vaportrail level
include = "signoff/vaportrail.limits.toml"
design = "design.json"
# The final netlist holds about 200,000 cells: its workload simulation for the power check took
# more than the default 40 minutes when other checks shared the machine, so every time-out is doubled
patience = 2

[files]
synth = "build/flow/results/synth.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# Functional mode and scan shift
[[mode]]
name = "func"
sdc = ["constraints/vaportrail_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vaportrail_shift.sdc"]

# Macros with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# Inputs that no logic reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats NONSEQ like SEQ and BUSY like IDLE, so only htrans[1] decides whether an address phase is taken"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies on these bits of the write data, so the slave ignores them"

# Clock-domain crossings of the register file and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_request", "u_registers.status_request", "u_registers.config_acknowledge_q", "u_registers.status_acknowledge_q", "u_registers.done_toggle_q", "u_registers.malformed_toggle_q"]
reason = "four-phase request and acknowledge levels and event toggles, each through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_registers.u_capture_valid"]
reason = "the address-phase capture flop is cleared by the raw bus reset, because only hresetn itself tells the first cycle after it rises from the cycles while it is low; hresetn is released synchronously to hclk, as AHB-Lite requires, and the constraints time the flop's recovery and removal against it"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_hclk.u_stage1", "u_rst_hclk.u_stage2", "u_registers.u_bus_flag.u_stage1", "u_registers.u_bus_flag.u_stage2"]
reason = "bus reset: the hclk reset synchronizer and the clk-side bus-reset flag"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset: the clk reset synchronizer, the port gates of the two stream links and the hclk-side core-reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_registers.keep_m1", "u_registers.layers_m1", "u_registers.enable", "u_registers.status_index"]
reason = "configuration copy and status word index, held while the synchronized request is high and captured on it"

[[crossing]]
scheme = "qualified"
from = ["u_registers.status_word"]
reason = "status word held in clk from its capture until the next request, read in hclk on the synchronized acknowledge"

# hresetn is released synchronously to hclk, as AHB-Lite requires, with the budget of the other AHB
# inputs; the specification's limits give the AHB ports theirs by name and leave this one out
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.1]
