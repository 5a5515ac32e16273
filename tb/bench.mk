# Top-level testbench: every run in Verilator (bench) and in the team's four-state simulator

BENCH_BUILD := build/bench
BENCH_TOP := vaportrail_tb
BENCH_PERIOD_NS := 0.904224
BENCH_THREADS := 4

# One entry a run, with commas for the spaces between plusargs
BENCH_RUNS := +test=workload +test=gaps,+seed=1 +test=gaps,+seed=2 +test=reset_core +test=reset_bus \
    +test=buffers +test=malformed +test=registers +test=crossing +test=report_stall +test=report_data \
    +test=bus_rules

BENCH_RTL = $(shell grep -v '^\s*\(//\|#\|+\|$$\)' rtl/files.f 2>/dev/null)
BENCH_SOURCES = tb/$(BENCH_TOP).sv $(BENCH_RTL) $(wildcard tb/macros/*.v) $(wildcard tests/unit/cells/*.v)
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_BIN := $(BENCH_BUILD)/verilator/$(BENCH_TOP)

# Run standalone (make -f tb/bench.mk), the simulator's command comes from tools/
ifeq ($(firstword $(MAKEFILE_LIST)),tb/bench.mk)
-include tools/tools.mk
endif

.PHONY: bench bench-build bench-four-state

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_INCLUDES) rtl/files.f tb/bench.mk
	mkdir -p $(BENCH_BUILD)/verilator
	verilator --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP) \
	    $(BENCH_SOURCES) > $(BENCH_BUILD)/verilator.log 2>&1 || (tail -20 $(BENCH_BUILD)/verilator.log; exit 1)

# A run passes when it printed BENCH PASS and no failure; the logs stay in build/bench/
define bench_verdict
	if grep -q '^BENCH PASS' $(1) && ! grep -q -e '^BENCH FAIL' -e '%Error' -e '^ERROR' $(1); then \
	    printf '%-24s PASS %6ss\n' $(2) $(3); \
	else \
	    printf '%-24s FAIL %6ss\n' $(2) $(3); tail -5 $(1); failed=1; \
	fi
endef

bench: $(BENCH_BIN)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	    log=$(BENCH_BUILD)/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	    $(call bench_verdict,$$log,$$name,$$seconds); \
	done; \
	echo "total $$(echo "$$(date +%s.%N) - $$total_start" | bc | xargs printf '%.1f') s"; \
	exit $$failed

bench-four-state: $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@test -n "$(FOUR_STATE_SIM)" || (echo "FOUR_STATE_SIM is not set (tools/tools.mk sets it)"; exit 1)
	@mkdir -p $(BENCH_BUILD)/four_state; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	    log=$(BENCH_BUILD)/four_state/$$name.log; \
	    start=$$(date +%s.%N); \
	    $(FOUR_STATE_SIM) --top $(BENCH_TOP) \
	        $(BENCH_SOURCES) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc | xargs printf '%.1f'); \
	    $(call bench_verdict,$$log,$$name,$$seconds); \
	done; \
	exit $$failed
