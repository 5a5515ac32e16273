# Unit testbench of the report port gate, on the RTL and on the mutant of its first stage

UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 4

REPORT_GATE_SOURCES := rtl/vt_report.v rtl/vt_ram_256x32.v rtl/vt_reset_sync.v tb/macros/fakeram7_256x32.v \
    tests/unit/cells/ICGx1_ASAP7_75t_L.v tests/unit/cells/DFFASRHQNx1_ASAP7_75t_L.v
REPORT_GATE_VERILATOR := verilator --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module report_gate_tb

.PHONY: unit-report-gate unit-report-gate-mutant

unit-report-gate:
	mkdir -p $(UNIT_BUILD)
	$(REPORT_GATE_VERILATOR) --Mdir $(UNIT_BUILD)/report_gate tests/unit/report_gate_tb.sv $(REPORT_GATE_SOURCES) \
	    > $(UNIT_BUILD)/report_gate.build.log 2>&1 || (tail -20 $(UNIT_BUILD)/report_gate.build.log; exit 1)
	$(UNIT_BUILD)/report_gate/Vreport_gate_tb | tee $(UNIT_BUILD)/report_gate.log
	grep -q "^UNIT PASS" $(UNIT_BUILD)/report_gate.log

# The same bench on a copy of the RTL with the first stage on the falling edge must fail
unit-report-gate-mutant:
	rm -rf $(UNIT_BUILD)/report_gate_mutant
	mkdir -p $(UNIT_BUILD)/report_gate_mutant
	cp -r rtl $(UNIT_BUILD)/report_gate_mutant/rtl
	patch -s -d $(UNIT_BUILD)/report_gate_mutant -p1 < tools/mutants/report_gate_falling.patch
	$(REPORT_GATE_VERILATOR) --Mdir $(UNIT_BUILD)/report_gate_mutant/obj tests/unit/report_gate_tb.sv \
	    $(patsubst rtl/%,$(UNIT_BUILD)/report_gate_mutant/rtl/%,$(REPORT_GATE_SOURCES)) \
	    > $(UNIT_BUILD)/report_gate_mutant.build.log 2>&1 || (tail -20 $(UNIT_BUILD)/report_gate_mutant.build.log; exit 1)
	$(UNIT_BUILD)/report_gate_mutant/obj/Vreport_gate_tb | tee $(UNIT_BUILD)/report_gate_mutant.log
	grep -q "^UNIT FAIL" $(UNIT_BUILD)/report_gate_mutant.log
