# Flow targets of vaportrail: synthesis with gatesyn, layout with laypnr in OpenROAD-flow-scripts

FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_REPORTS := $(FLOW_BUILD)/reports
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/vaportrail/base
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 4

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# The tree builder's own limit on the clock slew at register pins, which flow/config.mk adds to
# CTS_ARGS: it aims at 4/5 of it, 57.6 ps, at the slow corner, so that the pins keep under the kit's
# 60 ps at TT after routing (runs/clock_slew.rst).
export CTS_TOOL_ARGS := -max_sink_slew 72

# Four-state simulator for the bench's second run (tb/bench.mk)
FOUR_STATE_SIM ?= poppy sim --threads 4

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line. DFFHQx4 has no
# scan twin, and falling-edge flops, latches and the asynchronous flop are never inferred. The weak
# xp cells stay out, all but the HB delay cells, which give hold repair more delay per cell.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
    INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4* DFFL* DHL* DLL* SDFL* DFFASRHQN* ICGx*DC*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
    WORK_HOME=$(abspath $(ORFS_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

RTL_FILES = $(shell grep -v '^\s*\(//\|#\|+\|$$\)' rtl/files.f 2>/dev/null)
SDC_FILES = $(wildcard constraints/*.sdc)

.PHONY: routed-picture outline synth floorplan place picture check-floorplan signoff-early place-timing place-congestion cts cts-timing \
    route route-timing final final-timing clock-slew

# Synthesis
synth: $(FLOW_RESULTS)/synth.v $(FLOW_REPORTS)/cells_by_unit.txt

$(FLOW_RESULTS)/synth.v: tools/synth.tcl rtl/files.f $(RTL_FILES) $(SDC_FILES)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(if $(LANES),LANES=$(LANES)) $(GATESYN) tools/synth.tcl rtl/files.f $@ $(FLOW_REPORTS) \
	    2>&1 | tee $(FLOW_REPORTS)/synth.log
	test -s $@

# The outline that 62% utilization of the synthesized netlist gives, beside the fixed one in flow/config.mk
outline: $(FLOW_RESULTS)/synth.v flow/outline.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$< OUTLINE_MK=$(FLOW_BUILD)/outline.mk $(OPENROAD) -exit -no_init flow/outline.tcl
	cat $(FLOW_BUILD)/outline.mk

$(FLOW_REPORTS)/cells_by_unit.txt: $(FLOW_RESULTS)/synth.v scripts/cell_count.tcl
	mkdir -p $(FLOW_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$< $(OPENROAD) -exit -no_init scripts/cell_count.tcl | tee $@

# The flow takes the netlist as given, so its own synthesis steps are skipped; the constraints
# are read from the project through a one-line file.
$(ORFS_RESULTS)/1_2_yosys.v: $(FLOW_RESULTS)/synth.v | $(FLOW_REPORTS)/cells_by_unit.txt
	mkdir -p $(ORFS_RESULTS)
	cp $< $@
	echo "source $(abspath constraints/vaportrail_func.sdc)" > $(ORFS_RESULTS)/1_2_yosys.sdc

# Each stage saves its database, and a stage runs again only when its inputs or our settings for it
# change.
ORFS_STEP = $(ORFS) -o $(abspath $(ORFS_RESULTS)/1_2_yosys.v) -o $(abspath $(ORFS_RESULTS)/1_2_yosys.sdc)

$(ORFS_RESULTS)/1_synth.odb: $(ORFS_RESULTS)/1_2_yosys.v flow/config.mk
	$(ORFS_STEP) do-1_synth
$(ORFS_RESULTS)/2_1_floorplan.odb: $(ORFS_RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl
	$(ORFS_STEP) do-2_1_floorplan
$(ORFS_RESULTS)/2_2_floorplan_macro.odb: $(ORFS_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS_STEP) do-2_2_floorplan_macro
$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb: $(ORFS_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS_STEP) do-2_3_floorplan_tapcell
$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS_STEP) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$(ORFS_RESULTS)/3_1_place_gp_skip_io.odb: $(ORFS_RESULTS)/2_floorplan.odb flow/scan_chains.tcl
	$(ORFS_STEP) do-3_1_place_gp_skip_io do-3_2_place_iop
$(ORFS_RESULTS)/3_place.odb: $(ORFS_RESULTS)/3_1_place_gp_skip_io.odb flow/place_repair.tcl
	$(ORFS_STEP) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Clock tree, timed at both corners from here on
$(ORFS_RESULTS)/4_cts.odb: $(ORFS_RESULTS)/3_place.odb flow/cts_prepare.tcl flow/cts.tcl tools/tools.mk
	$(ORFS_STEP) CORNERS="slow fast" do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/cts.def

$(FLOW_RESULTS)/cts.def: $(ORFS_RESULTS)/4_cts.odb tools/write_def.tcl
	DB=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl

cts-timing: $(ORFS_RESULTS)/4_cts.odb flow/timing.tcl
	mkdir -p $(FLOW_REPORTS)
	for corner in SS FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) DB=$< REPORTS=$(FLOW_REPORTS) STAGE=cts_$$corner \
	        TIMING_CORNER=$$corner CLOCK_TREE_BUILT=1 $(LAYPNR) -exit flow/timing.tcl || exit 1; \
	done

# Global route with its repair, antenna repair, detailed route and filler cells, at both corners
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb flow/global_route.tcl flow/config.mk
	$(ORFS_STEP) CORNERS="slow fast" do-5_1_grt
$(ORFS_RESULTS)/5_2_route.odb: $(ORFS_RESULTS)/5_1_grt.odb tools/route_repair.tcl flow/clock_repair.tcl
	$(ORFS_STEP) CORNERS="slow fast" do-5_2_route
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/5_2_route.odb
	$(ORFS_STEP) CORNERS="slow fast" do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/route.def

$(FLOW_RESULTS)/route.def: $(ORFS_RESULTS)/5_route.odb tools/write_def.tcl
	DB=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl

# Final database, its DEF and netlist, and the GDS merged with the kit's cells
$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS_STEP) CORNERS="slow fast" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_final.odb
	$(ORFS_STEP) do-gds

final: $(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.gds $(FLOW_RESULTS)/final.v

$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v &: $(ORFS_RESULTS)/6_final.odb
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_RESULTS)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_RESULTS)/final.v
$(FLOW_RESULTS)/final.gds: $(ORFS_RESULTS)/6_final.gds
	cp $< $@

# Routed timing, both corners, with parasitics extracted from the wires
route-timing: $(ORFS_RESULTS)/5_route.odb flow/timing.tcl
	mkdir -p $(FLOW_REPORTS)
	for corner in SS FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) DB=$< REPORTS=$(FLOW_REPORTS) STAGE=route_$$corner \
	        TIMING_CORNER=$$corner CLOCK_TREE_BUILT=1 PARASITICS=extract $(LAYPNR) -exit flow/timing.tcl || exit 1; \
	done

final-timing: $(ORFS_RESULTS)/6_final.odb flow/timing.tcl
	mkdir -p $(FLOW_REPORTS)
	for corner in SS FF; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) DB=$< REPORTS=$(FLOW_REPORTS) STAGE=final_$$corner \
	        TIMING_CORNER=$$corner CLOCK_TREE_BUILT=1 PARASITICS=extract $(LAYPNR) -exit flow/timing.tcl || exit 1; \
	done

# Register clock-pin slew of the routed design at TT (the kit's 60 ps) and at SS the worst clock-net
# pin (the constraints' 80 ps), a quick look beside sign-off's clocks and electrical checks
clock-slew: $(ORFS_RESULTS)/6_final.odb flow/clock_slew.tcl
	mkdir -p $(FLOW_REPORTS)
	for corner in TT SS; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) DB=$< REPORTS=$(FLOW_REPORTS) TIMING_CORNER=$$corner \
	        $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/clock_slew.tcl || exit 1; \
	done

# Placed design as DEF, for sign-off's early run and for the pictures
place: $(FLOW_RESULTS)/placed.def

$(FLOW_RESULTS)/placed.def: $(ORFS_RESULTS)/3_place.odb tools/write_def.tcl
	DB=$< DEF=$@ $(LAYPNR) -exit tools/write_def.tcl

# Layout picture
picture: runs/vaportrail_placed.png

routed-picture: runs/vaportrail_routed.png

# The viewer leaves out cells under a pixel, so the picture is drawn large and then scaled down.
runs/vaportrail_placed.png: $(FLOW_RESULTS)/placed.def flow/picture.tcl
	mkdir -p $(FLOW_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(abspath $(FLOW_REPORTS))/placed_full.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	convert $(FLOW_REPORTS)/placed_full.png -resize 1200x -colors 32 $@

# Routed design with its signal wires, the power grid on M8-M9 left out
runs/vaportrail_routed.png: $(FLOW_RESULTS)/final.def flow/picture.tcl
	mkdir -p $(FLOW_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$(abspath $(FLOW_REPORTS))/routed_full.png HIDE_LAYERS="M8 M9 V8" \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/picture.tcl
	convert $(FLOW_REPORTS)/routed_full.png -resize 1200x -colors 64 $@

# Floorplan and scan check
check-floorplan: $(FLOW_RESULTS)/placed.def
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< CONFIG=flow/config.mk \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< $(OPENROAD) -exit -no_init scripts/cell_count.tcl \
	    | tee $(FLOW_REPORTS)/placed_cells_by_unit.txt

# The early run times its six modes and corners three at a time.
EARLY_JOBS ?= 3

signoff-early: $(FLOW_RESULTS)/placed.def
	signoff run signoff/vaportrail.toml --early $< -j $(EARLY_JOBS) --out build/signoff-early

# Placed timing, functional mode at SS
place-timing: $(ORFS_RESULTS)/3_place.odb flow/timing.tcl
	mkdir -p $(FLOW_REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_DIR=$(CURDIR) DB=$< REPORTS=$(FLOW_REPORTS) \
	    $(LAYPNR) -exit flow/timing.tcl

# Congestion of the placement by a global route
place-congestion: $(ORFS_RESULTS)/3_place.odb flow/congestion.tcl
	mkdir -p $(FLOW_REPORTS)
	DB=$< REPORTS=$(FLOW_REPORTS) $(LAYPNR) -exit flow/congestion.tcl 2>&1 | tee $(FLOW_REPORTS)/place_congestion.log
