# Vaportrail-EVT: build, test and sign-off targets, run from the repository root

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/vaportrail.toml

.PHONY: all test function early signoff lock-check clean

all: test

# Model, unit benches and the top-level bench under sign-off
test: model-check unit function

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function

# Constraints and taps on the placed design
early: signoff-early

# Whole sign-off of the routed design, recorded in runs/signoff.csv, then our own checks of what it
# doesn't measure and the hand-off views
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 3 --record --out build/signoff || status=1; \
	$(MAKE) -k route-check supply-check timing-check trunk-report vt-mix check-floorplan check-routed-floorplan \
	    scan-check reset-check equiv handoff || status=1; \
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
include tools/mutants.mk
include tools/handoff.mk
