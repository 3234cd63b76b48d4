# Top-level testbench runs

BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.9375
BENCH_PLUSARGS ?=
BENCH_TOP := iue_tb

BENCH_RTL_PACKAGES := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv
BENCH_RTL := $(BENCH_RTL_PACKAGES) $(filter-out $(BENCH_RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
BENCH_MACROS := $(sort $(wildcard tb/macros/*.v))
BENCH_SOURCES := tb/iue_input_monitor.sv tb/iue_output_monitor.sv tb/iue_tb.sv

# Sign-off brings its own clock gate cell, so only local runs add the model that the engine tests keep
BENCH_CELLS := tests/engine/models/ICGx1_ASAP7_75t_R.v
BENCH_FILES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_SOURCES)

# Runs, one plusargs entry each
BENCH_RUNS := workload registers backpressure malformed iterations failures core_reset lite_reset reset_min stream_reset irq irq_resets
BENCH_ARGS_backpressure := +test=backpressure +seed=3
BENCH_ARGS_reset_min := +test=reset_min +verilator+rand+reset+2 +verilator+seed+7
bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1))

.PHONY: bench bench-fourstate bench-build bench-random-start bench-lanes bench-gates

BENCH_VERILATOR = verilator --binary --timing -j 2 --build-jobs 2 --top-module $(BENCH_TOP) --timescale 1ns/1ps \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-INITIALDLY -Wno-ZERODLY -Wno-LATCH

$(BENCH_BUILD)/obj/$(BENCH_TOP): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_BUILD)/obj
	@echo "Bench: building $(BENCH_TOP) in Verilator"
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1 \
	    || { tail -n 30 $(BENCH_BUILD)/verilator.log; exit 1; }

bench-build: $(BENCH_BUILD)/obj/$(BENCH_TOP)

# A run passes when its last line, after the simulator's own closing lines, is BENCH PASS
bench: $(BENCH_BUILD)/obj/$(BENCH_TOP)
	@mkdir -p $(BENCH_BUILD)/logs
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_RUNS),\
	    start=$$(date +%s.%N); \
	    echo "Bench: $(run) ($(call bench_args,$(run)))"; \
	    $(BENCH_BUILD)/obj/$(BENCH_TOP) $(call bench_args,$(run)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_BUILD)/logs/$(run).log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    last=$$(grep -v '^- ' $(BENCH_BUILD)/logs/$(run).log | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/logs/$(run).log; then \
	        passed=$$((passed + 1)); echo "PASS $(run) ($${seconds} s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $(run) ($${seconds} s), see $(BENCH_BUILD)/logs/$(run).log"; \
	        grep -m 5 '^ERROR' $(BENCH_BUILD)/logs/$(run).log; \
	    fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The same runs in the four-state simulator
bench-fourstate:
	@test -n "$(SIM_FOURSTATE)" || { echo "bench-fourstate: SIM_FOURSTATE is not set"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/logs-fourstate
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_RUNS),\
	    start=$$(date +%s.%N); \
	    echo "Bench in the four-state simulator: $(run)"; \
	    $(SIM_FOURSTATE) $(BENCH_TOP) $(BENCH_FILES) $(call bench_args,$(run)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_BUILD)/logs-fourstate/$(run).log 2>&1; \
	    status=$$?; \
	    seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_BUILD)/logs-fourstate/$(run).log \
	            && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/logs-fourstate/$(run).log; then \
	        passed=$$((passed + 1)); echo "PASS $(run) ($${seconds} s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $(run) ($${seconds} s), see $(BENCH_BUILD)/logs-fourstate/$(run).log"; \
	        grep -m 5 '^ERROR' $(BENCH_BUILD)/logs-fourstate/$(run).log; \
	    fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Reset run from random register contents, with every memory write watched while the bench holds the design quiet
BENCH_RANDOM_SEEDS ?= 1 2 3

bench-random-start:
	@test -n "$(SIM_RANDOM_START)" || { echo "bench-random-start: SIM_RANDOM_START is not set"; exit 1; }
	@mkdir -p $(BENCH_BUILD)/logs-random
	@passed=0; failed=0; \
	$(foreach seed,$(BENCH_RANDOM_SEEDS),\
	    echo "Bench from random state $(seed): reset_min"; \
	    $(call SIM_RANDOM_START,$(seed)) $(BENCH_TOP) $(BENCH_FILES) tests/xcheck/iue_memory_write_monitor.sv \
	        +test=reset_min +seed=$(seed) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	        > $(BENCH_BUILD)/logs-random/seed$(seed).log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(BENCH_BUILD)/logs-random/seed$(seed).log \
	            && ! grep -q '^BENCH FAIL' $(BENCH_BUILD)/logs-random/seed$(seed).log; then \
	        passed=$$((passed + 1)); echo "PASS seed $(seed)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL seed $(seed), see $(BENCH_BUILD)/logs-random/seed$(seed).log"; \
	        grep -m 5 '^ERROR' $(BENCH_BUILD)/logs-random/seed$(seed).log; \
	    fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Workload at 4 and 8 lanes, which must give bit-identical output beats
# Both builds check every beat against the same expected beats, and the digests of the received beats are compared
# as well, so a difference shows even where the expected beats are wrong. Run with -j2 to build both at once.
BENCH_LANE_COUNTS ?= 4 8

$(BENCH_BUILD)/obj-lanes%/$(BENCH_TOP): $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(dir $@)
	@echo "Bench: building $(BENCH_TOP) with $* lanes"
	$(BENCH_VERILATOR) +define+IUE_LANES=$* --Mdir $(dir $@) -o $(BENCH_TOP) $(BENCH_FILES) > $(dir $@)verilator.log 2>&1 \
	    || { tail -n 30 $(dir $@)verilator.log; exit 1; }

bench-lanes: $(foreach lanes,$(BENCH_LANE_COUNTS),$(BENCH_BUILD)/obj-lanes$(lanes)/$(BENCH_TOP))
	@mkdir -p $(BENCH_BUILD)/logs-lanes
	@passed=0; failed=0; digests=""; \
	$(foreach lanes,$(BENCH_LANE_COUNTS),\
	    echo "Bench: workload at $(lanes) lanes"; \
	    log=$(BENCH_BUILD)/logs-lanes/workload-$(lanes).log; \
	    $(BENCH_BUILD)/obj-lanes$(lanes)/$(BENCH_TOP) +test=workload $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^FIGURE|output digest' $$log; \
	    digests="$$digests $$(grep -o 'output digest 0x[0-9a-f]*' $$log | tail -n 1 | awk '{ print $$3 }')"; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	            && grep -q '^FIGURE lanes $(lanes)$$' $$log; then \
	        passed=$$((passed + 1)); echo "PASS workload at $(lanes) lanes"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL workload at $(lanes) lanes, see $$log"; \
	        grep -m 5 '^ERROR' $$log; \
	    fi;) \
	if [ $$(echo $$digests | wc -w) -ne $(words $(BENCH_LANE_COUNTS)) ] \
	        || [ $$(echo $$digests | tr ' ' '\n' | sort -u | wc -l) -ne 1 ]; then \
	    failed=$$((failed + 1)); echo "FAIL output digests differ or are missing:$$digests"; \
	else \
	    passed=$$((passed + 1)); echo "PASS output digests equal:$$digests"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# White-box runs that count the edges behind every lane clock gate once the engine is idle
# The probe binds into the gate cells, so it stays out of the design's own bench and these runs define IUE_GATE_PROBE.
BENCH_GATE_RUNS := registers reset_min
BENCH_GATE_FILES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) tb/iue_gate_probe.sv $(BENCH_SOURCES)

$(BENCH_BUILD)/obj-gates/$(BENCH_TOP): $(BENCH_GATE_FILES) tb/bench.mk
	@mkdir -p $(dir $@)
	@echo "Bench: building $(BENCH_TOP) with the clock gate probe"
	$(BENCH_VERILATOR) +define+IUE_GATE_PROBE --Mdir $(dir $@) -o $(BENCH_TOP) $(BENCH_GATE_FILES) > $(dir $@)verilator.log 2>&1 \
	    || { tail -n 30 $(dir $@)verilator.log; exit 1; }

bench-gates: $(BENCH_BUILD)/obj-gates/$(BENCH_TOP)
	@mkdir -p $(BENCH_BUILD)/logs-gates
	@passed=0; failed=0; \
	$(foreach run,$(BENCH_GATE_RUNS),\
	    echo "Bench with the clock gate probe: $(run)"; \
	    log=$(BENCH_BUILD)/logs-gates/$(run).log; \
	    $(BENCH_BUILD)/obj-gates/$(BENCH_TOP) $(call bench_args,$(run)) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) \
	        > $$log 2>&1; \
	    status=$$?; \
	    grep 'lane clocks' $$log; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	            && grep -q 'lane clocks checked' $$log; then \
	        passed=$$((passed + 1)); echo "PASS $(run) with the clock gate probe"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $(run) with the clock gate probe, see $$log"; \
	        grep -m 5 '^ERROR' $$log; \
	    fi;) \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
