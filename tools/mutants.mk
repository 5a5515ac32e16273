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
# equal to the real RTL, which closes the chain.
mutants-proof-real: $(EQUIV_BUILD)/synth/synth.v $(EQUIV_BUILD)/ref/rtl.v
	$(call equiv_check,$(MUTANTS_BUILD)/real,$(EQUIV_BUILD)/ref/rtl.v,$(EQUIV_BUILD)/synth/synth.v)

# One proof a mutant: both designs from a reset of both domains, registers free, and registers
# that no reset sets may power up to any value. A mutant passes with exit 0 alone, the control
# with any other exit.
define mutant_proof
mutant-proof-$(1): $(MUTANTS_BUILD)/$(1)/ref/mutant.v $(EQUIV_BUILD)/synth/synth.v tools/mutants/job.yaml
	rm -rf $(MUTANTS_BUILD)/$(1)/check
	mkdir -p $(MUTANTS_BUILD)/$(1)/check/in
	cp $(MUTANTS_BUILD)/$(1)/ref/mutant.v $(MUTANTS_BUILD)/$(1)/ref/mutant.v.boxes $(MUTANTS_BUILD)/$(1)/check/in/
	cp $(EQUIV_BUILD)/synth/synth.v $(MUTANTS_BUILD)/$(1)/check/in/net.v
	cp -r $(EQUIV_BUILD)/synth/stages $(MUTANTS_BUILD)/$(1)/check/in/stages
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@BUDGET@|$(MUTANTS_BUDGET_S)|" \
	    -e "s|@THREADS@|$(MUTANTS_THREADS)|" tools/mutants/job.yaml > $(MUTANTS_BUILD)/$(1)/check/job.yaml
	start=$$$$(date +%s); \
	(cd "$$$$(readlink -f $(MUTANTS_BUILD)/$(1)/check)" && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1); status=$$$$?; \
	    grep -v 'at work, ' $(MUTANTS_BUILD)/$(1)/check/eqcheck.out | grep 'Verdict' | cut -c 1-400; \
	    echo "mutant $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; test $$$$status $(2) 0
endef

$(foreach mutant,$(MUTANTS),$(eval $(call mutant_proof,$(mutant),-eq)))
$(eval $(call mutant_proof,$(MUTANTS_CONTROL),-ne))

mutants-proof-control: mutant-proof-$(MUTANTS_CONTROL)

# Every proof runs, and the target fails if any of them did not pass
mutants-proof: mutants-proof-real mutants-proof-control
	@failed=""; \
	for mutant in $(MUTANTS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$mutant || failed="$$failed $$mutant"; \
	done; \
	test -z "$$failed" || (echo "no proof for:$$failed"; exit 1)
