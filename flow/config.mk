# Layout settings of vaportrail for OpenROAD-flow-scripts

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = vaportrail
export DESIGN_NICKNAME = vaportrail
export PLATFORM = asap7

# Netlist and constraints
# Synthesis runs ahead of the flow (tools/tools.mk) and leaves the netlist here. The flow times the
# functional mode with scan_en left free, so that shift paths are repaired too.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/results/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/vaportrail_func.sdc
export SCAN_EN_FREE = 1
export SIGNOFF_CORNER = SS

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The outline is fixed with the RTL freeze. flow/outline.tcl derived it from the frozen netlist's
# area at 62% utilization (cells 23,844.0 um2 counted at their scan twins' size, macros 19,803.2
# um2): a 2:1 die with a margin of four rows around the core. `make outline` derives it again for
# comparison; the layout no longer follows it.
export DIE_AREA = 0 0 386.100 193.050
export CORE_AREA = 1.080 1.080 385.020 191.970
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
# Signals stay on M2 to M7, and M8 and M9 carry the grid alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# Timing-driven global placement keeps the buffers of its trial repairs, about 42,000 here, which
# the setup repair after legalization does without (runs/placement_buffers.rst).
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.68

# Clock tree
# The stock repair after the tree is left out. Our hooks take the macro clock pins out of the tree
# and hang them on it again after, move leaf buffers that stand far from their registers, keep the
# trunks on M6-M7, read the constraints again for the port budgets and repair. FLOW_SDC carries the
# constraints' path into that stage, which drops SDC_FILE. CTS_TOOL_ARGS comes from tools/tools.mk:
# the tree builder's own limit on the clock slew at the registers (runs/clock_slew.rst).
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/vaportrail_func.sdc
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 $(CTS_TOOL_ARGS)
export CTS_SETUP_MARGIN = 60
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Global route
# The repair after the global route fixes hold at the fast corner and keeps threshold swaps out,
# so that the SLVT share stays under its limit.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export SKIP_VT_SWAP = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100

# Detailed route
# A repair on extracted parasitics follows the route, in rounds that are routed and extracted again
# and taken back when they make things worse (runs/routed_closure.rst). It aims at 5 ps of setup
# slack, for the difference between the flow's extraction and sign-off's, and a smaller hold margin
# than before the route. The hook uses a command of the router's own, so it lives in tools/.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
# Clock nets that the routed wires take to 72 ps at SS (the limit is 80) are mended first: a repeater
# for each sink over 90 um from its driver, a larger driver on any other (flow/clock_repair.tcl).
export CLOCK_REPAIR_TCL = $(FLOW_DIR)/clock_repair.tcl
export CLOCK_REPAIR_SLEW = 72
export CLOCK_REPAIR_REACH = 90
# A register leaf net that reaches 60 ps at its register pins at SS, with registers over 40 um from
# its driver, is split in two: fill, which comes after, adds to such a wire (sign-off's limit at
# register clock pins is 60 ps at TT).
export CLOCK_REPAIR_SINK_SLEW = 60
export CLOCK_REPAIR_SPLIT = 40
export ROUTE_SETUP_MARGIN = 5
export ROUTE_HOLD_MARGIN = 2
# After the clock repair the repair aims at 6 ps of hold: on the register behind a split leaf net
# the flow's extraction read +2.7 ps where sign-off read -0.7 ps at FF.
export ROUTE_CLOCK_HOLD_MARGIN = 6

# Final report
# Sign-off extracts and times the layout itself, so the stock metrics are left out.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
export SKIP_REPORT_METRICS = 1
