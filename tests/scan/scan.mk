# Shift simulation of the final netlist through every scan chain, in Verilator

SCAN_BUILD := build/scan
SCAN_THREADS := 4
SCAN_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := $(addprefix $(SCAN_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
    INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v)
SCAN_CELLS := $(wildcard tests/scan/cells/*.v) tests/unit/cells/ICGx1_ASAP7_75t_L.v \
    tests/unit/cells/DFFASRHQNx1_ASAP7_75t_L.v

# SCAN_NETLIST can name another netlist of the same layout, in its own SCAN_WORK folder.
SCAN_NETLIST ?= $(SCAN_BUILD)/final.v
SCAN_WORK ?= $(SCAN_BUILD)/shift

ifeq ($(firstword $(MAKEFILE_LIST)),tests/scan/scan.mk)
-include tools/tools.mk
endif
FLOW_RESULTS ?= build/flow/results
OPENROAD ?= openroad

.PHONY: scan-check

# Netlist and chain table of the routed design
$(SCAN_BUILD)/final.v $(SCAN_BUILD)/chains.txt &: $(FLOW_RESULTS)/final.def tests/scan/extract.tcl
	mkdir -p $(SCAN_BUILD)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF=$< NETLIST=$(SCAN_BUILD)/final.v CHAINS=$(SCAN_BUILD)/chains.txt \
	    $(OPENROAD) -exit -no_init -threads $(SCAN_THREADS) tests/scan/extract.tcl > $(SCAN_BUILD)/extract.log 2>&1 \
	    || (tail -5 $(SCAN_BUILD)/extract.log; exit 1)
	grep '^chain' $(SCAN_BUILD)/extract.log

# The kit models only the typical-Vt cells, so each Vt of the netlist gets a renamed copy here.
$(SCAN_BUILD)/kit/asap7_%.v: $(SCAN_KIT_FILES)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

$(SCAN_WORK)/verilator/scan_tb: tests/scan/scan_tb.sv $(SCAN_NETLIST) $(SCAN_BUILD)/kit/asap7_L.v $(SCAN_BUILD)/kit/asap7_SL.v \
    $(SCAN_CELLS) $(wildcard tb/macros/*.v)
	mkdir -p $(SCAN_WORK)
	verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --x-initial unique --x-assign unique --top-module scan_tb -Mdir $(SCAN_WORK)/verilator -o scan_tb \
	    $(filter %.v %.sv,$^) > $(SCAN_WORK)/verilator.log 2>&1 || (tail -20 $(SCAN_WORK)/verilator.log; exit 1)

# The flops start from random values, which the shift must flush out.
scan-check: $(SCAN_WORK)/verilator/scan_tb $(SCAN_BUILD)/chains.txt
	$(SCAN_WORK)/verilator/scan_tb +chains=$(SCAN_BUILD)/chains.txt +verilator+rand+reset+2 +verilator+seed+7 \
	    > $(SCAN_WORK)/scan.log 2>&1; status=$$?; cat $(SCAN_WORK)/scan.log; \
	    grep -q '^SCAN PASS' $(SCAN_WORK)/scan.log && test $$status -eq 0
