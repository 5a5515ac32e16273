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

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,vaportrail.gds vaportrail.lef vaportrail.v vaportrail.spef \
    $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),vaportrail_$(mode)_$(corner).sdc)) \
    $(foreach corner,$(HANDOFF_CORNERS),vaportrail_$(corner).lib) trunk_report.txt macro_power.txt)
HANDOFF_CHECKS := $(addprefix $(HANDOFF_DIR)/,lef_readback.txt $(foreach corner,$(HANDOFF_CORNERS),model_check_$(corner).txt))
SIGNOFF_REPORT ?= build/signoff/report.json

handoff-views: $(HANDOFF_DIR)/MANIFEST

# The manifest names the commit, with a note when the work tree differs from it, and the routed DEF.
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', work tree with uncommitted changes')"; \
	    echo "routed DEF $(ROUTED_DEF) MD5 $$(md5sum < $(ROUTED_DEF) | cut -c1-32)"; \
	    echo; \
	    for file in $(notdir $^); do \
	        printf '%s %12d %s\n' $$(md5sum < $(HANDOFF_DIR)/$$file | cut -c1-32) $$(stat -c %s $(HANDOFF_DIR)/$$file) $$file; \
	    done; } > $@
	cat $@

$(HANDOFF_DIR)/vaportrail.gds: $(ROUTED_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/vaportrail.lef: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=lef $(HANDOFF_VIEW)

$(HANDOFF_DIR)/vaportrail.v: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=netlist $(HANDOFF_VIEW)

# The SPEF comes from OpenROAD's own extraction, which sign-off runs too. laypnr's extraction of
# the same wires read 9.5% more capacitance, and setup 17.7 ps worse at SS, than sign-off's
# (runs/timing_correlation.rst).
$(HANDOFF_DIR)/vaportrail.spef: $(ROUTED_DEF) scripts/handoff.tcl
	VIEW=spef PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ROUTED_DEF) OUT=$(HANDOFF_DIR) PROJECT_DIR=$(CURDIR) THREADS=$(FLOW_THREADS) \
	    $(OPENROAD) -exit -no_init scripts/handoff.tcl

# One file a mode and corner, each with that corner's derates
$(HANDOFF_DIR)/vaportrail_%.sdc: $(ROUTED_DEF) scripts/handoff.tcl $(SDC_FILES)
	VIEW=sdc MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(HANDOFF_VIEW)

# One corner a session. laypnr's writer stays: OpenROAD's left the derates out of every arc and wrote no
# early clock-to-output arc, where laypnr's leaves them out of the clock-to-output arcs alone and ends
# those at the port's driver. scripts/handoff.tcl adds both from the block's own timing
# (runs/handoff.rst).
$(HANDOFF_DIR)/vaportrail_%.lib: $(ROUTED_DEF) $(HANDOFF_DIR)/vaportrail.spef scripts/handoff.tcl $(SDC_FILES)
	VIEW=liberty CORNER=$* SPEF=$(HANDOFF_DIR)/vaportrail.spef $(HANDOFF_VIEW)

# The hand-off keeps the report whatever it finds; trunk-report is the check that fails on it.
$(HANDOFF_DIR)/trunk_report.txt: $(ROUTED_DEF) scripts/trunk_report.tcl
	mkdir -p $(HANDOFF_DIR)
	-$(ROUTED_CHECK) scripts/trunk_report.tcl > $@.log 2>&1
	grep -v '^\[INFO ODB' $@.log > $@

$(HANDOFF_DIR)/macro_power.txt: $(ROUTED_DEF) signoff/vaportrail.limits.toml scripts/macro_power.tcl $(wildcard $(SIGNOFF_REPORT))
	mkdir -p $(HANDOFF_DIR)
	DEF=$(ROUTED_DEF) DEF_SHA256=$$(sha256sum < $(ROUTED_DEF) | cut -c1-64) LIMITS=signoff/vaportrail.limits.toml \
	    REPORT=$(SIGNOFF_REPORT) tclsh scripts/macro_power.tcl > $@.partial
	mv $@.partial $@

# The abstract read back by the router's own LEF reader; a failure stops the hand-off.
READBACK = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ROUTED_DEF) $(LAYPNR) -exit -no_init scripts/lef_readback.tcl

$(HANDOFF_DIR)/lef_readback.txt: $(HANDOFF_DIR)/vaportrail.lef $(ROUTED_DEF) scripts/lef_readback.tcl
	LEF=$< $(READBACK) > $@.log 2>&1; status=$$?; \
	    grep -v '^\[INFO\|^read \|^generated-by' $@.log > $@; cat $@; \
	    if [ $$status -ne 0 ]; then rm $@; exit 1; fi

# The model's port arcs beside the block's own timing, from the same SPEF and driverless constraints.
# The hand-off keeps the comparison whatever it finds, with the check's exit at its end, and
# timing-model-check is the check that fails on it.
$(HANDOFF_DIR)/model_check_%.txt: $(HANDOFF_DIR)/vaportrail_%.lib $(HANDOFF_DIR)/vaportrail.spef $(ROUTED_DEF) scripts/model_check.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* MODEL=$< DEF=$(ROUTED_DEF) SDC=$(HANDOFF_DIR)/constraints_$*/vaportrail_func.sdc \
	    SPEF=$(HANDOFF_DIR)/vaportrail.spef $(LAYPNR) -exit -no_init -threads $(FLOW_THREADS) scripts/model_check.tcl > $@.log 2>&1; \
	    status=$$?; { grep -v '^\[\|^read \|^wrote \|^generated-by' $@.log; echo "exit $$status"; } > $@.partial; \
	    mv $@.partial $@; cat $@

# Passes only where every corner's comparison ended with exit 0 and no failure
.PHONY: timing-model-check run-timing-model-check
timing-model-check: routed-design
	$(FROM_FLOW) run-$@

run-timing-model-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/model_check_$(corner).txt)
	status=0; \
	for report in $^; do \
	    if grep -q '^FAIL' $$report || [ "$$(tail -n 1 $$report)" != "exit 0" ]; then \
	        echo "model check fails: $$report"; grep '^FAIL' $$report; status=1; \
	    else \
	        echo "model check passes: $$report"; \
	    fi; \
	done; \
	exit $$status

# The read-back must fail on a copy of the abstract with cov_valid moved to the north edge, and on
# one with the keep-out blocked on M1-M7 again.
.PHONY: handoff-bad-lef run-handoff-bad-lef
handoff-bad-lef: routed-design
	$(FROM_FLOW) run-$@

run-handoff-bad-lef: $(HANDOFF_DIR)/vaportrail.lef
	folder=$$(mktemp -d); \
	awk '/^  SIZE / { height = $$4 } /^  PIN cov_valid$$/ { moved = 1 } \
	    moved && /^ *RECT / { $$0 = sprintf("        RECT  190 %.3f 190.024 %.3f ;", height - 0.192, height) } \
	    /^  END cov_valid$$/ { moved = 0 } { print }' $< > $$folder/vaportrail.lef; \
	diff $< $$folder/vaportrail.lef; \
	LEF=$$folder/vaportrail.lef $(READBACK) > $$folder/readback.log 2>&1 && \
	    { echo "the read-back passed $$folder/vaportrail.lef with cov_valid on the north edge"; exit 1; }; \
	grep '^FAIL\|^abstract' $$folder/readback.log; \
	grep -q '^FAIL pins: cov_valid is on the north edge' $$folder/readback.log || \
	    { echo "the read-back failed on $$folder/vaportrail.lef, but not for cov_valid on the north edge"; exit 1; }; \
	awk '/^  SIZE / { width = $$2; height = $$4 } /^  OBS$$/ { obs = 1 } \
	    obs && /^    LAYER M[1-7] ;$$/ { print; printf "     RECT  0 0 %s %s ;\n", width, height; skip = 1; next } \
	    skip && /^ *RECT / { next } { skip = 0; print }' $< > $$folder/whole.lef; \
	LEF=$$folder/whole.lef $(READBACK) > $$folder/whole.log 2>&1 && \
	    { echo "the read-back passed $$folder/whole.lef with the keep-out blocked on M1-M7"; exit 1; }; \
	grep -q '^FAIL keep-out: M1 is blocked over' $$folder/whole.log || \
	    { echo "the read-back failed on $$folder/whole.lef, but not for the blocked keep-out"; exit 1; }; \
	echo "the read-back fails on whole.lef: $$(grep -m1 '^FAIL' $$folder/whole.log)"; \
	rm -r $$folder

# Checks of the routed design
# Each check writes its log to $(CHECK_DIR), and routed-checks runs the rest after a failure (-k).
ROUTED_CHECKS := trunk-report vt-mix route-check supply-check timing-check
TIMING_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),timing-$(mode)-$(corner)))

routed-checks: routed-design
	$(FROM_FLOW) -k $(addprefix run-,$(ROUTED_CHECKS))

$(filter-out timing-check,$(ROUTED_CHECKS)): routed-design
	$(FROM_FLOW) run-$@

# The modes and corners of the timing check are timed side by side, one thread each, after the
# parasitics are written. Each keeps its own log, and -O prints each one whole.
TIMING_JOBS ?= $(words $(TIMING_CHECKS))

timing-check: routed-design
	$(FROM_FLOW) -k -j $(TIMING_JOBS) -O run-$@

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
	    $(ROUTED_CHECK) -threads 1 scripts/timing_check.tcl > $(CHECK_DIR)/timing-$*.log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB\|^\[WARNING STA-1212\]' $(CHECK_DIR)/timing-$*.log; exit $$status

# Hold buffers by the class of path they fix, at FF with the scan enable free. The stock timer
# crashes reading the script's paths, so it runs in the router's.
.PHONY: hold-classes run-hold-classes
hold-classes: routed-design
	$(FROM_FLOW) run-hold-classes

run-hold-classes: $(HANDOFF_DIR)/vaportrail.spef
	mkdir -p $(CHECK_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ROUTED_DEF) SPEF=$< PROJECT_DIR=$(CURDIR) THREADS=$(FLOW_THREADS) \
	    $(LAYPNR) -exit -no_init scripts/hold_classes.tcl > $(CHECK_DIR)/hold_classes.log 2>&1; status=$$?; \
	    grep -v '^\[INFO ODB\|^\[WARNING STA-1212\]' $(CHECK_DIR)/hold_classes.log; exit $$status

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
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=tests/cases/trunk_gate_net.def $(OPENROAD) -exit -no_init scripts/trunk_report.tcl \
	    > $(BAD_DIR)/trunk_gate_net.log 2>&1 && { echo "trunk_report passed trunk_gate_net.def"; exit 1; }; \
	    grep -q "^FAIL trunk report: 54.7%" $(BAD_DIR)/trunk_gate_net.log || { echo "trunk_report failed on trunk_gate_net.def for another reason"; exit 1; }; \
	    echo "trunk_report fails on trunk_gate_net.def: $$(grep -m1 '^FAIL' $(BAD_DIR)/trunk_gate_net.log)"
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=tests/cases/trunk_gate_net.def $(LAYPNR) -exit -no_init scripts/hold_classes.tcl \
	    > $(BAD_DIR)/hold_gate_net.log 2>&1 && { echo "hold_classes passed trunk_gate_net.def"; exit 1; }; \
	    grep -q "^FAIL hold classes: no hold buffer" $(BAD_DIR)/hold_gate_net.log || { echo "hold_classes failed on trunk_gate_net.def for another reason"; exit 1; }; \
	    echo "hold_classes fails on trunk_gate_net.def: $$(grep -m1 '^FAIL' $(BAD_DIR)/hold_gate_net.log)"
