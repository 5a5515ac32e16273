# Reference model: accuracy against double precision, and the testbench's stream cases

MODEL_PYTHON := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 python3
CASE_NAMES := workload gaps restart short malformed crossing zero_ref review_silent review_rank extremes dominant_port amplitude_edge empty_layer layer_strength

.PHONY: model-check cases cases-check

model-check: cases-check
	$(MODEL_PYTHON) model/accuracy.py

cases:
	$(MODEL_PYTHON) tests/cases/generate.py --out tests/cases

# The committed cases must be exactly what the model gives today
cases-check:
	rm -rf build/model/cases
	mkdir -p build/model/cases
	$(MODEL_PYTHON) tests/cases/generate.py --out build/model/cases
	for name in $(CASE_NAMES); do diff -r -q tests/cases/$$name build/model/cases/$$name || exit 1; done
