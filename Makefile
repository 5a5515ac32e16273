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

# Whole sign-off of the routed design
signoff: place
	signoff run $(SIGNOFF_CONFIG) --out build/signoff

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
