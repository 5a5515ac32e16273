# Aligner and compressor: model check, unit vectors and unit testbenches, run from the repository root

COMPRESSION_BUILD ?= build/unit/compression
COMPRESSION_CASES := tests/cases/unit_compression
COMPRESSION_VECTORS := $(COMPRESSION_CASES)/aligner.hex $(COMPRESSION_CASES)/twiddle.hex $(COMPRESSION_CASES)/compressor.hex
COMPRESSOR_RTL := rtl/vt_compressor.v rtl/vt_twiddle_table.v rtl/vt_coefficient_pipe.v rtl/vt_bin_select.v \
  rtl/vt_code_packer.v rtl/vt_clock_gate.v tests/unit/cells/ICGx1_ASAP7_75t_L.v
VERILATOR_COMPRESSION := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-compression unit-aligner unit-compressor compression-vectors compression-vectors-check \
  model-check-compression

unit: unit-compression
model-check: model-check-compression

unit-compression: compression-vectors-check unit-aligner unit-compressor

# Model against floating point
model-check-compression:
	python3 model/check_compression.py

# Vectors from the model; the committed ones must match what it writes today
compression-vectors:
	python3 tests/unit/compressor_vectors.py $(COMPRESSION_CASES)

compression-vectors-check:
	rm -rf $(COMPRESSION_BUILD)/vectors
	mkdir -p $(COMPRESSION_BUILD)/vectors
	python3 tests/unit/compressor_vectors.py $(COMPRESSION_BUILD)/vectors
	diff -r -q $(COMPRESSION_CASES) $(COMPRESSION_BUILD)/vectors

unit-aligner:
	mkdir -p $(COMPRESSION_BUILD)
	$(VERILATOR_COMPRESSION) --top-module aligner_tb --Mdir $(COMPRESSION_BUILD)/aligner \
	  tests/unit/aligner_tb.sv rtl/vt_aligner.v rtl/vt_clock_gate.v tests/unit/cells/ICGx1_ASAP7_75t_L.v \
	  > $(COMPRESSION_BUILD)/aligner.build.log 2>&1 || \
	  (tail -20 $(COMPRESSION_BUILD)/aligner.build.log; exit 1)
	$(COMPRESSION_BUILD)/aligner/Valigner_tb | tee $(COMPRESSION_BUILD)/aligner.log
	grep -q "^ALIGNER PASS" $(COMPRESSION_BUILD)/aligner.log

unit-compressor:
	mkdir -p $(COMPRESSION_BUILD)
	$(VERILATOR_COMPRESSION) --top-module compressor_tb --Mdir $(COMPRESSION_BUILD)/compressor \
	  tests/unit/compressor_tb.sv $(COMPRESSOR_RTL) > $(COMPRESSION_BUILD)/compressor.build.log 2>&1 || \
	  (tail -20 $(COMPRESSION_BUILD)/compressor.build.log; exit 1)
	$(COMPRESSION_BUILD)/compressor/Vcompressor_tb | tee $(COMPRESSION_BUILD)/compressor.log
	grep -q "^COMPRESSOR PASS" $(COMPRESSION_BUILD)/compressor.log
