# Vaportrail-EVT: build, test and sign-off targets, run from the repository root

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/vaportrail.toml

.PHONY: all test function early equiv-inputs signoff lock-check clean

all: test

# The top-level bench under sign-off, the model and the unit benches
# Sign-off's part is the longest, so it comes first, and under make -j 2 the rest runs beside it.
SIGNOFF_JOBS ?= 4

test: function model-check unit formal

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

# Constraints and taps on the placed design
early: signoff-early

# Whole sign-off of the routed design, recorded in runs/signoff.csv, then our own checks of what it
# doesn't measure and the hand-off views
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 3 --record --out build/signoff || status=1; \
	$(MAKE) -k route-check supply-check timing-check trunk-report vt-mix check-floorplan check-routed-floorplan \
	    scan-check reset-check equiv handoff timing-model-check || status=1; \
	exit $$status

clean:
	rm -rf build/*

include model/model.mk
include tests/unit/unit.mk
include tests/unit/compression.mk
include tests/unit/scalar.mk
include tests/scan/scan.mk
include tests/reset/reset.mk
include tb/bench.mk
include tools/tools.mk
include tools/equiv.mk
include tests/unit/report_gate.mk
include tests/formal/formal.mk
include tools/mutants.mk
include tools/handoff.mk

# Equivalence inputs that need only the RTL, which CI builds while the layout runs
equiv-inputs: $(EQUIV_BUILD)/synth/synth.v $(EQUIV_BUILD)/ref/rtl_layout.v

# Bus reset release: in both modes the capture flop that hresetn clears has its recovery and removal
# timed, and the check must fail on constraints that bound hresetn as a whole.
RESET_RELEASE = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(FLOW_RESULTS)/synth.v $(OPENROAD) -exit -no_init scripts/reset_release_check.tcl

.PHONY: reset-release-check
reset-release-check:
	@test -s $(FLOW_RESULTS)/synth.v || { echo "no synthesized netlist at $(FLOW_RESULTS)/synth.v: the flow must run first"; exit 1; }
	mkdir -p $(CHECK_DIR)/bad
	for mode in func shift; do \
	    SDC=constraints/vaportrail_$$mode.sdc $(RESET_RELEASE) > $(CHECK_DIR)/reset_release_$$mode.log 2>&1; status=$$?; \
	    grep '^FAIL\|^reset release\|timed against' $(CHECK_DIR)/reset_release_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done
	cp constraints/vaportrail_common.sdc $(CHECK_DIR)/bad/
	sed 's/ -to \$$hresetn_synchronizers//' constraints/vaportrail_func.sdc > $(CHECK_DIR)/bad/vaportrail_func.sdc
	SDC=$(CHECK_DIR)/bad/vaportrail_func.sdc $(RESET_RELEASE) > $(CHECK_DIR)/bad/reset_release.log 2>&1 && \
	    { echo "reset release check passed constraints that bound all of hresetn"; exit 1; }; \
	grep -m1 '^FAIL reset release' $(CHECK_DIR)/bad/reset_release.log || { echo "reset release check failed the bad constraints without a FAIL line"; exit 1; }
