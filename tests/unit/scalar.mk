# Scalar unit: vectors from the model and the unit testbench, run from the repository root

SCALAR_BUILD ?= build/unit/scalar
SCALAR_CASES := tests/cases/unit_scalar
SCALAR_RTL := rtl/vt_scalar.v rtl/vt_clock_gate.v tests/unit/cells/ICGx1_ASAP7_75t_L.v
VERILATOR_SCALAR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique

.PHONY: unit-scalar scalar-vectors scalar-vectors-check

unit: unit-scalar

unit-scalar: scalar-vectors-check
	mkdir -p $(SCALAR_BUILD)
	$(VERILATOR_SCALAR) --top-module scalar_tb --Mdir $(SCALAR_BUILD)/obj tests/unit/scalar_tb.sv $(SCALAR_RTL) \
	  > $(SCALAR_BUILD)/build.log 2>&1 || (tail -20 $(SCALAR_BUILD)/build.log; exit 1)
	$(SCALAR_BUILD)/obj/Vscalar_tb | tee $(SCALAR_BUILD)/run.log
	grep -q "^SCALAR PASS" $(SCALAR_BUILD)/run.log

# Vectors from the model; the committed ones must match what it writes today
scalar-vectors:
	python3 tests/unit/scalar_vectors.py $(SCALAR_CASES)

scalar-vectors-check:
	rm -rf $(SCALAR_BUILD)/vectors
	python3 tests/unit/scalar_vectors.py $(SCALAR_BUILD)/vectors
	diff -r -q $(SCALAR_CASES) $(SCALAR_BUILD)/vectors
