# Sign-off mutants that no port can show, proved equal to the RTL by eqcheck

MUTANTS_BUILD ?= build/mutants
MUTANTS_BUDGET_S ?= 900
MUTANTS_THREADS ?= 4
MUTANTS := report_gate_falling hub_value_reset lane6_row_column stamp_last_subband

# A change that the ID register shows at the first read after reset, whose proof must not pass
MUTANTS_CONTROL := id_value_bit

# Run standalone (make -f tools/mutants.mk), the synthesis and references come from the
# equivalence include
ifeq ($(firstword $(MAKEFILE_LIST)),tools/mutants.mk)
include tools/equiv.mk
endif

.PHONY: mutants-proof mutants-proof-real mutants-proof-control \
    $(addprefix mutant-proof-,$(MUTANTS) $(MUTANTS_CONTROL))

# Mutated copy of the RTL and its reference
# Each patch gives one mutant of the draw as source text. The copy keeps the file list, so the
# reference is read exactly as the RTL's own.
$(MUTANTS_BUILD)/%/ref/mutant.v: tools/mutants/%.patch rtl/files.f $(EQUIV_RTL)
	rm -rf $(MUTANTS_BUILD)/$*/rtl $(@D)
	mkdir -p $(MUTANTS_BUILD)/$* $(@D)
	cp -r rtl $(MUTANTS_BUILD)/$*/rtl
	patch -s -d $(MUTANTS_BUILD)/$* -p1 < tools/mutants/$*.patch
	cd $(MUTANTS_BUILD)/$* && $(EQUIV_REFERENCE) -o ref/mutant.v --findings ref/findings.txt \
	    > ref/mutant.log 2>&1 || (cat ref/mutant.log; exit 1)

# The synthesized netlist of the real RTL stands in for it
# eqcheck reads word-level cells only in the golden design, so the mutant's reference is the
# golden and the netlist of the real RTL is the candidate. mutants-proof-real proves that netlist
# equal to the real RTL, which closes the chain of a proof of the whole design.
mutants-proof-real: $(EQUIV_BUILD)/synth/synth.v $(EQUIV_BUILD)/ref/rtl.v
	$(call equiv_check,$(MUTANTS_BUILD)/real,$(EQUIV_BUILD)/ref/rtl.v,$(EQUIV_BUILD)/synth/synth.v)

# Units that each proof keeps as black boxes
# A unit that the mutant cannot reach is compared at its pins in both designs, which assumes that
# its two copies start alike and answer alike to alike inputs. Its own registers without a reset
# are then taken to power up alike.
MUTANTS_BOXES_report_gate_falling := vt_registers vt_ingest vt_sequencer vt_hub vt_scalar vt_lane \
    vt_aligner vt_compressor
MUTANTS_BOXES_hub_value_reset := vt_registers vt_ingest vt_scalar vt_lane vt_aligner vt_compressor \
    vt_report
MUTANTS_BOXES_lane6_row_column := vt_registers vt_ingest vt_scalar vt_aligner vt_compressor vt_report
MUTANTS_BOXES_stamp_last_subband := vt_registers vt_scalar vt_lane vt_hub vt_aligner
MUTANTS_BOXES_id_value_bit := vt_ingest vt_sequencer vt_hub vt_scalar vt_lane vt_aligner \
    vt_compressor vt_report

mutants_box_flags = --boxes-by-parameters $(addprefix --blackbox ,$(MUTANTS_BOXES_$(1)))

# Real RTL with the boxes, at the lowest effort
$(MUTANTS_BUILD)/%/boxed/net.v: tools/mutants/boxed_synth.tcl rtl/files.f $(EQUIV_RTL)
	rm -rf $(@D)
	mkdir -p $(@D)/stages
	PLATFORM_DIR=$(EQUIV_PLATFORM) $(GATESYN) tools/mutants/boxed_synth.tcl rtl/files.f $@ $(@D)/stages \
	    $(MUTANTS_THREADS) $(MUTANTS_BOXES_$*) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	$(EQUIV_REFERENCE) $(call mutants_box_flags,$*) -o $(@D)/real.v --findings $(@D)/real_findings.txt \
	    > $(@D)/real.log 2>&1 || (cat $(@D)/real.log; exit 1)

# Mutant with the same boxes
$(MUTANTS_BUILD)/%/boxed/mutant.v: $(MUTANTS_BUILD)/%/ref/mutant.v $(MUTANTS_BUILD)/%/boxed/net.v
	cd $(MUTANTS_BUILD)/$* && $(EQUIV_REFERENCE) $(call mutants_box_flags,$*) -o boxed/mutant.v \
	    --findings boxed/mutant_findings.txt > boxed/mutant.log 2>&1 || (cat boxed/mutant.log; exit 1)

# Mutants whose hints pair every other register by a map line
# With a hint file, eqcheck pairs registers only where a line says so, and every flop of these
# netlists holds its register on QN. register_maps.py writes a word pair and a map for each kept
# register of the boxed netlist that the hand-written file does not name, ahead of that file.
MUTANTS_MAPPED := hub_value_reset lane6_row_column stamp_last_subband

# One check: folder, golden, netlist, hints file or nothing, the test on the exit, and whether the
# register maps go ahead of the hints
# Hints name the netlist's flops by register, and resolve_hints.tcl puts in their output nets.
define mutant_check
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/mutant.v
	cp $(2).boxes $(1)/in/mutant.v.boxes
	cp $(3) $(1)/in/net.v
	cp -r $(dir $(3))stages $(1)/in/stages
	$(if $(6),python3 tools/mutants/register_maps.py $(dir $(3))stages/ladder.txt $(4) > $(1)/in/maps.lec)
	$(if $(4),cat $(if $(6),$(1)/in/maps.lec) $(4) > $(1)/in/hints_source.lec)
	$(if $(4),tclsh tools/mutants/resolve_hints.tcl $(1)/in/hints_source.lec $(3) $(1)/in/hints.lec)
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@BUDGET@|$(MUTANTS_BUDGET_S)|" \
	    -e "s|@THREADS@|$(MUTANTS_THREADS)|" -e "s|@HINTS@|'in/stages'$(if $(4),$(EQUIV_COMMA) 'in/hints.lec')|" \
	    tools/mutants/job.yaml > $(1)/job.yaml
	start=$$$$(date +%s); \
	(cd "$$$$(readlink -f $(1))" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	    grep -v 'at work, ' $(1)/eqcheck.out | grep 'Verdict' | cut -c 1-400; \
	    echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; test $$$$status $(5) 0
endef

# One proof a mutant, with its boxes and hints, from a reset of both domains, registers free, and
# registers that no reset sets may power up to any value. The boxed netlist is first proved equal
# to the boxed real RTL, which closes the chain. A mutant passes with exit 0 alone, the control
# with any other exit.
define mutant_proof
mutant-proof-$(1): $(MUTANTS_BUILD)/$(1)/boxed/mutant.v $(MUTANTS_BUILD)/$(1)/boxed/net.v \
    tools/mutants/job.yaml tools/mutants/$(1).lec tools/mutants/resolve_hints.tcl tools/mutants/register_maps.py
	$(call mutant_check,$(MUTANTS_BUILD)/$(1)/chain,$(MUTANTS_BUILD)/$(1)/boxed/real.v,$(MUTANTS_BUILD)/$(1)/boxed/net.v,,-eq)
	$(call mutant_check,$(MUTANTS_BUILD)/$(1)/check,$(MUTANTS_BUILD)/$(1)/boxed/mutant.v,$(MUTANTS_BUILD)/$(1)/boxed/net.v,tools/mutants/$(1).lec,$(2),$(filter $(1),$(MUTANTS_MAPPED)))
endef

$(foreach mutant,$(MUTANTS),$(eval $(call mutant_proof,$(mutant),-eq)))
$(eval $(call mutant_proof,$(MUTANTS_CONTROL),-ne))

mutants-proof-control: mutant-proof-$(MUTANTS_CONTROL)

# Every proof runs, and the target fails if any of them did not pass
mutants-proof: mutants-proof-control
	@failed=""; \
	for mutant in $(MUTANTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$mutant || failed="$$failed $$mutant"; \
	done; \
	test -z "$$failed" || (echo "no proof for:$$failed"; exit 1)
