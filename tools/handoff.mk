# Hand-off views and the own checks of the routed design, read from the flow's results

FLOW_RESULTS ?= build/flow/results
ORFS_WORK ?= build/flow/orfs
SDC_FILES ?= $(wildcard constraints/*.sdc)
HANDOFF_DIR := build/handoff
CHECK_DIR := build/checks
ROUTED_DEF := $(FLOW_RESULTS)/final.def
ROUTED_GDS := $(FLOW_RESULTS)/final.gds
ROUTE_DRC_REPORT ?= $(ORFS_WORK)/reports/asap7/vaportrail/base/5_route_drc.rpt
HANDOFF_CORNERS := SS TT FF
CHECK_CORNERS := SS FF
MODES := func shift

# These targets never start a flow stage. The sub-make takes the flow's last databases as old, so
# the routed DEF and GDS are used as they stand and count only by their own dates.
FROM_FLOW = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
    -o $(ORFS_RESULTS)/6_final.odb -o $(ORFS_RESULTS)/6_final.gds
ROUTED_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ROUTED_DEF) $(OPENROAD) -exit -no_init
HANDOFF_VIEW = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ROUTED_DEF) OUT=$(HANDOFF_DIR) PROJECT_DIR=$(CURDIR) THREADS=$(FLOW_THREADS) \
    $(LAYPNR) -exit -no_init scripts/handoff.tcl

.PHONY: handoff handoff-views routed-design routed-checks trunk-report vt-mix route-check supply-check \
    timing-check run-trunk-report run-vt-mix run-route-check run-supply-check run-timing-check check-bad-inputs check-routed-floorplan

routed-design:
	@test -s $(ROUTED_DEF) || { echo "no routed design at $(ROUTED_DEF): the flow must run first"; exit 1; }

# Views
handoff: routed-design
	$(FROM_FLOW) handoff-views

handoff-views: $(HANDOFF_DIR)/vaportrail.gds $(HANDOFF_DIR)/vaportrail.lef $(HANDOFF_DIR)/vaportrail.v \
    $(HANDOFF_DIR)/vaportrail.spef $(foreach mode,$(MODES),$(HANDOFF_DIR)/vaportrail_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/vaportrail_$(corner).lib) $(HANDOFF_DIR)/trunk_report.txt

$(HANDOFF_DIR)/vaportrail.gds: $(ROUTED_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/vaportrail.lef: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=lef $(HANDOFF_VIEW)

$(HANDOFF_DIR)/vaportrail.v: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=netlist $(HANDOFF_VIEW)

$(HANDOFF_DIR)/vaportrail.spef: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=spef $(HANDOFF_VIEW)

$(HANDOFF_DIR)/vaportrail_%.sdc: $(ROUTED_DEF) scripts/handoff.tcl $(SDC_FILES)
	VIEW=sdc MODE=$* $(HANDOFF_VIEW)

# One corner a session
$(HANDOFF_DIR)/vaportrail_%.lib: $(ROUTED_DEF) $(HANDOFF_DIR)/vaportrail.spef scripts/handoff.tcl $(SDC_FILES)
	VIEW=liberty CORNER=$* SPEF=$(HANDOFF_DIR)/vaportrail.spef $(HANDOFF_VIEW)

# The hand-off keeps the report whatever it finds; trunk-report is the check that fails on it.
$(HANDOFF_DIR)/trunk_report.txt: $(ROUTED_DEF) scripts/trunk_report.tcl
	mkdir -p $(HANDOFF_DIR)
	-$(ROUTED_CHECK) scripts/trunk_report.tcl > $@.log 2>&1
	grep -v '^\[INFO ODB' $@.log > $@

# Checks of the routed design
# Each check writes its log to $(CHECK_DIR), and routed-checks runs the rest after a failure (-k).
ROUTED_CHECKS := trunk-report vt-mix route-check supply-check timing-check
TIMING_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),timing-$(mode)-$(corner)))

routed-checks: routed-design
	$(FROM_FLOW) -k $(addprefix run-,$(ROUTED_CHECKS))

$(ROUTED_CHECKS): routed-design
	$(FROM_FLOW) run-$@

run-trunk-report run-vt-mix run-route-check run-supply-check:
	mkdir -p $(CHECK_DIR)
	$(ROUTED_CHECK) scripts/$(subst -,_,$(@:run-%=%)).tcl > $(CHECK_DIR)/$(@:run-%=%).log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB' $(CHECK_DIR)/$(@:run-%=%).log; exit $$status

run-route-check: export DRC_REPORT = $(ROUTE_DRC_REPORT)
run-supply-check: export REPORTS = $(CHECK_DIR)

run-timing-check: $(addprefix run-,$(TIMING_CHECKS))

# The floorplan check again on the routed design: keep-out, pins, macros, signal layers and chains
check-routed-floorplan: routed-design
	mkdir -p $(CHECK_DIR)
	CONFIG=flow/config.mk $(ROUTED_CHECK) scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB' $(CHECK_DIR)/floorplan.log; exit $$status

# The cells' Liberty files repeat one warning about their tables many times, so it is left out of the
# printed log.
run-timing-%: $(HANDOFF_DIR)/vaportrail.spef
	mkdir -p $(CHECK_DIR)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SPEF=$< PROJECT_DIR=$(CURDIR) \
	    $(ROUTED_CHECK) scripts/timing_check.tcl > $(CHECK_DIR)/timing-$*.log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB\|^\[WARNING STA-1212\]' $(CHECK_DIR)/timing-$*.log; exit $$status

# Each own layout check must fail on a broken copy of the routed DEF, for the reason it was broken.
BAD_DIR := $(CHECK_DIR)/bad
BAD_CASES := vt_mix:vt:FAIL.Vt.mix:.SLVT.share route_check:route:FAIL.unrouted supply_check:supply:FAIL.supply:.the.VDD.grid \
    check_floorplan:keepout:FAIL.keep-out:.signal

check-bad-inputs: routed-design
	python3 tests/cases/bad_layout.py $(ROUTED_DEF) $(BAD_DIR)
	for entry in $(BAD_CASES); do \
	    script=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; expected=$$(echo $${rest#*:} | tr . ' '); \
	    PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BAD_DIR)/$$name.def DRC_REPORT=$(ROUTE_DRC_REPORT) REPORTS=$(BAD_DIR) CONFIG=flow/config.mk \
	        $(OPENROAD) -exit -no_init scripts/$$script.tcl > $(BAD_DIR)/$$name.log 2>&1 && \
	        { echo "$$script passed the broken $$name.def"; exit 1; }; \
	    grep -q "^$$expected" $(BAD_DIR)/$$name.log || { echo "$$script failed on $$name.def without '$$expected'"; exit 1; }; \
	    echo "$$script fails on $$name.def: $$(grep -m1 "^$$expected" $(BAD_DIR)/$$name.log)"; \
	done
