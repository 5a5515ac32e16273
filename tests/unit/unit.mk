# Unit testbenches of ingest, report output, registers and the wrappers, run from the repository root

UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 4
UNIT_CELLS := tests/unit/cells/ICGx1_ASAP7_75t_L.v tests/unit/cells/DFFASRHQNx1_ASAP7_75t_L.v
VERILATOR_UNIT := verilator --binary --timing -j $(UNIT_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique

INGEST_RUNS := unit-ingest_4 unit-ingest_8 unit-ingest_10

.PHONY: unit unit-wrappers unit-report unit-registers $(INGEST_RUNS)

unit: unit-wrappers $(INGEST_RUNS) unit-report unit-registers unit-report-gate unit-report-gate-mutant

$(INGEST_RUNS): unit-ingest_%:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) -GLANES=$* --top-module ingest_tb --Mdir $(UNIT_BUILD)/ingest_$* \
	  tests/unit/ingest_tb.sv rtl/vt_ingest.v rtl/vt_reset_sync.v rtl/vt_clock_gate.v $(UNIT_CELLS) > $(UNIT_BUILD)/ingest_$*.build.log 2>&1 || \
	  (tail -20 $(UNIT_BUILD)/ingest_$*.build.log; exit 1)
	$(UNIT_BUILD)/ingest_$*/Vingest_tb | tee $(UNIT_BUILD)/ingest_$*.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/ingest_$*.log

unit-report:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module report_tb --Mdir $(UNIT_BUILD)/report \
	  tests/unit/report_tb.sv rtl/vt_report.v rtl/vt_ram_256x32.v rtl/vt_reset_sync.v tb/macros/fakeram7_256x32.v $(UNIT_CELLS) > $(UNIT_BUILD)/report.build.log 2>&1 || \
	  (tail -20 $(UNIT_BUILD)/report.build.log; exit 1)
	$(UNIT_BUILD)/report/Vreport_tb | tee $(UNIT_BUILD)/report.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/report.log

unit-registers:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module registers_tb --Mdir $(UNIT_BUILD)/registers \
	  tests/unit/registers_tb.sv rtl/vt_registers.v rtl/vt_sync.v rtl/vt_reset_sync.v $(UNIT_CELLS) > $(UNIT_BUILD)/registers.build.log 2>&1 || \
	  (tail -20 $(UNIT_BUILD)/registers.build.log; exit 1)
	$(UNIT_BUILD)/registers/Vregisters_tb | tee $(UNIT_BUILD)/registers.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/registers.log

unit-wrappers:
	mkdir -p $(UNIT_BUILD)
	$(VERILATOR_UNIT) --top-module wrappers_tb --Mdir $(UNIT_BUILD)/wrappers \
	  tests/unit/wrappers_tb.sv rtl/vt_ram_256x64.v rtl/vt_ram_256x32.v rtl/vt_regfile_128x64.v rtl/vt_clock_gate.v \
	  rtl/vt_sync.v rtl/vt_reset_sync.v tb/macros/fakeram_256x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeregfile_128x64.v \
	  $(UNIT_CELLS) > $(UNIT_BUILD)/wrappers.build.log 2>&1 || \
	  (tail -20 $(UNIT_BUILD)/wrappers.build.log; exit 1)
	$(UNIT_BUILD)/wrappers/Vwrappers_tb | tee $(UNIT_BUILD)/wrappers.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/wrappers.log
