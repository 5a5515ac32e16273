# Equivalence of the synthesized and the last layout netlist with the RTL, proved by eqcheck

EQUIV_BUILD := build/equiv
EQUIV_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_RESULTS ?= build/flow/results
GATESYN ?= gatesyn
OPENROAD ?= openroad
EQCHECK ?= eqcheck

EQUIV_RTL = $(shell grep -v '^\s*\(//\|#\|+\|$$\)' rtl/files.f 2>/dev/null)

# Slow corner, LVT and SLVT, and the macros, as in synthesis
EQUIV_LIB_DIR := $(EQUIV_PLATFORM)/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) \
    $(addprefix $(EQUIV_LIB_DIR)/,fakeram_256x64.lib fakeregfile_128x64.lib fakeram7_256x32.lib)
EQUIV_COMMA := ,
EQUIV_SPACE := $(subst x,,x x)
EQUIV_LIBERTY_LIST := $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(patsubst %,'%',$(strip $(EQUIV_LIBERTY))))

# The last netlist of the flow: the final one, else the netlist of the clock tree's or the
# placement's DEF. It is looked up when make starts, so run the flow in an earlier make call.
EQUIV_LAYOUT ?= $(firstword $(wildcard $(FLOW_RESULTS)/final.v $(FLOW_RESULTS)/cts.def) $(FLOW_RESULTS)/placed.def)
EQUIV_LAYOUT_NETLIST := $(EQUIV_BUILD)/layout/$(notdir $(basename $(EQUIV_LAYOUT))).v

.PHONY: equiv-synth equiv

# Synthesis with its inner stages
# The stages guide the proof, which without them took ten minutes for the synthesized netlist and
# found no answer for the layout. Synthesis gives the same netlist byte for byte from the same
# inputs, so the stages of this run also belong to the flow's netlist.
$(EQUIV_BUILD)/synth/synth.v: tools/synth.tcl rtl/files.f $(EQUIV_RTL) constraints/vaportrail_func.sdc
	rm -rf $(EQUIV_BUILD)/synth
	mkdir -p $(EQUIV_BUILD)/synth/reports $(EQUIV_BUILD)/synth/stages
	PLATFORM_DIR=$(EQUIV_PLATFORM) $(if $(LANES),LANES=$(LANES)) $(GATESYN) tools/synth.tcl rtl/files.f $@ \
	    $(EQUIV_BUILD)/synth/reports $(EQUIV_BUILD)/synth/stages > $(EQUIV_BUILD)/synth/synth.log 2>&1 \
	    || (tail -20 $(EQUIV_BUILD)/synth/synth.log; exit 1)

# References
# The chains drive scan_out only in layout, where the RTL ties it low, so the layout's reference
# goes without it.
EQUIV_REFERENCE = $(GATESYN) ref --top vaportrail $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads 4 \
    $(if $(LANES),-G LANES=$(LANES)) -f rtl/files.f

$(EQUIV_BUILD)/ref/rtl.v: rtl/files.f $(EQUIV_RTL)
	mkdir -p $(@D)
	$(EQUIV_REFERENCE) -o $@ --findings $(@D)/rtl_findings.txt > $(@D)/rtl.log 2>&1 || (cat $(@D)/rtl.log; exit 1)

$(EQUIV_BUILD)/ref/rtl_layout.v: rtl/files.f $(EQUIV_RTL)
	mkdir -p $(@D)
	$(EQUIV_REFERENCE) --remove-port scan_out -o $@ --findings $(@D)/rtl_layout_findings.txt \
	    > $(@D)/rtl_layout.log 2>&1 || (cat $(@D)/rtl_layout.log; exit 1)

# Layout netlist without scan_out
$(EQUIV_LAYOUT_NETLIST): $(EQUIV_LAYOUT) tools/equiv/def_netlist.tcl tools/equiv/remove_ports.tcl
	mkdir -p $(@D)
	case $< in \
	    *.def) PLATFORM_DIR=$(EQUIV_PLATFORM) DEF=$< NETLIST=$@.full $(OPENROAD) -exit -no_init -threads 4 \
	        tools/equiv/def_netlist.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1) ;; \
	    *) cp $< $@.full ;; \
	esac
	tclsh tools/equiv/remove_ports.tcl $@.full $@ scan_out

# One check: folder, reference, netlist and extra job lines
# eqcheck refuses paths through a link and inputs in its own folder, so each check runs in the real
# folder with its inputs one folder below. The job lets an x of the RTL take any value, because the
# reference holds x in the default arms of some case statements. With two clocks the rule on pulses
# is off, so glitches on clocks and resets and the crossings are left to sign-off's own checks.
define equiv_check
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/ref.v
	cp $(2).boxes $(1)/in/ref.v.boxes
	cp $(3) $(1)/in/net.v
	cp -r $(EQUIV_BUILD)/synth/stages $(1)/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" tools/equiv/job.yaml > $(1)/job.yaml
	$(if $(4),echo '$(4)' >> $(1)/job.yaml)
	(cd "$$(readlink -f $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	    grep -v 'at work, ' $(1)/eqcheck.out | cut -c 1-400 | tail -12; \
	    grep -o '"resources": *{[^}]*}' $(1)/report.json 2>/dev/null; \
	    echo "equivalence of $(3): exit $$status"; test $$status -eq 0
endef

# Synthesized netlist against the RTL
equiv-synth: $(FLOW_RESULTS)/synth.v $(EQUIV_BUILD)/synth/synth.v $(EQUIV_BUILD)/ref/rtl.v
	cmp -s $< $(EQUIV_BUILD)/synth/synth.v || echo "note: $< differs from this synthesis, whose stages guide the proof"
	$(call equiv_check,$(EQUIV_BUILD)/check_synth,$(EQUIV_BUILD)/ref/rtl.v,$<)

# Last layout netlist against the RTL, with scan_en low so that the scan flops act as plain flops
equiv: $(EQUIV_LAYOUT_NETLIST) $(EQUIV_BUILD)/synth/synth.v $(EQUIV_BUILD)/ref/rtl_layout.v
	$(call equiv_check,$(EQUIV_BUILD)/check_layout,$(EQUIV_BUILD)/ref/rtl_layout.v,$<,constants: {scan_en: 0})
