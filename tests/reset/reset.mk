# Four-state reset check of the RTL and the synthesized netlist, in the simulator that tools/ names

RESET_BUILD := build/scan/reset

# Files in RESET_REPLACE take the place of the RTL files of the same name.
RESET_RTL = $(foreach file,$(shell grep -v '^\s*\(//\|#\|+\|$$\)' rtl/files.f 2>/dev/null),\
    $(or $(filter %/$(notdir $(file)),$(RESET_REPLACE)),$(file)))
RESET_SOURCES = tests/reset/reset_tb.sv $(RESET_RTL) $(wildcard tb/macros/*.v) $(wildcard tests/unit/cells/*.v)

ifeq ($(firstword $(MAKEFILE_LIST)),tests/reset/reset.mk)
-include tools/tools.mk
endif

.PHONY: reset-check

reset-check: $(RESET_SOURCES)
	@test -n "$(FOUR_STATE_SIM)" || (echo "FOUR_STATE_SIM is not set (tools/tools.mk sets it)"; exit 1)
	mkdir -p $(RESET_BUILD)
	$(FOUR_STATE_SIM) --top reset_tb $(RESET_SOURCES) > $(RESET_BUILD)/reset.log 2>&1; \
	    status=$$?; cat $(RESET_BUILD)/reset.log; \
	    grep -q '^RESET PASS' $(RESET_BUILD)/reset.log && test $$status -eq 0

# The same check on the synthesized netlist, with the kit's own cell models (typical Vt only, so
# each Vt of the netlist gets a renamed copy here)
RESET_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_KIT_FILES := $(addprefix $(RESET_KIT)/asap7sc7p5t_,AO_RVT_TT_201020.v OA_RVT_TT_201020.v \
    INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
FLOW_RESULTS ?= build/flow/results

.PHONY: reset-check-netlist

$(RESET_BUILD)/kit/asap7_%.v: $(RESET_KIT_FILES)
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

reset-check-netlist: tests/reset/reset_tb.sv $(FLOW_RESULTS)/synth.v $(RESET_BUILD)/kit/asap7_L.v \
    $(RESET_BUILD)/kit/asap7_SL.v $(wildcard tb/macros/*.v)
	@test -n "$(FOUR_STATE_SIM)" || (echo "FOUR_STATE_SIM is not set (tools/tools.mk sets it)"; exit 1)
	$(FOUR_STATE_SIM) --top reset_tb $^ > $(RESET_BUILD)/reset_netlist.log 2>&1; \
	    status=$$?; cat $(RESET_BUILD)/reset_netlist.log; \
	    grep -q '^RESET PASS' $(RESET_BUILD)/reset_netlist.log && test $$status -eq 0
