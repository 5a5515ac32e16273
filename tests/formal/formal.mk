# Model-checker proofs of mutants whose difference lies in a reset between clock edges, which the
# equivalence checker cannot state (runs/mutant_survivors.rst)

FORMAL_BUILD ?= build/formal
FORMAL_DIR = $(abspath $(FORMAL_BUILD))

.PHONY: formal formal-report-gate formal-report-gate-control

formal: formal-report-gate formal-report-gate-control

# The model checker finds the files of its list from the folder that it starts in.
# Mutant 20: the report port gate must pass for every clock and reset waveform
formal-report-gate:
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/report_gate_proof
	cd tests/formal && sby -f report_gate.sby -d $(FORMAL_DIR)/report_gate_proof proof \
	    > $(FORMAL_DIR)/report_gate_proof.log 2>&1; \
	    status=$$?; grep -E "summary|DONE" $(FORMAL_DIR)/report_gate_proof.log; test $$status -eq 0

# A gate that opens at the first falling edge must fail the same proof with a trace
formal-report-gate-control:
	mkdir -p $(FORMAL_DIR)
	rm -rf $(FORMAL_DIR)/report_gate_control
	cd tests/formal && sby -f report_gate.sby -d $(FORMAL_DIR)/report_gate_control control \
	    > $(FORMAL_DIR)/report_gate_control.log 2>&1; \
	    status=$$?; grep -E "summary|DONE" $(FORMAL_DIR)/report_gate_control.log; \
	    test $$status -eq 2 && grep -q "failed assertion" $(FORMAL_DIR)/report_gate_control.log
