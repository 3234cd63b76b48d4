# ECO 1: iteration interrupt

ECO_NAME := iteration_irq
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_RTL_PATCH := $(ECO_DIR)/rtl.patch
ECO_TB_PATCH := tests/irq/bench.patch
ECO_IO_PATCH := $(ECO_DIR)/io.patch

# Runs that the test patch adds
ECO_NEW_RUNS := irq irq_resets
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_NEW_RUNS)

ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(BENCH_RTL))
ECO_TB := $(addprefix $(ECO_SOURCES)/,$(BENCH_SOURCES))

.PHONY: eco-sources eco-bench eco-bench-base

# Copy rtl/, tb/ and the control unit tests, and apply the patches to the copy
$(ECO_SOURCES)/applied: $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MACROS) $(wildcard tests/io/*) $(ECO_RTL_PATCH) \
    $(ECO_TB_PATCH) $(ECO_IO_PATCH)
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)/tests
	cp -r rtl tb $(ECO_SOURCES)/
	cp -r tests/io $(ECO_SOURCES)/tests/
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $(ECO_RTL_PATCH)
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $(ECO_TB_PATCH)
	patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch -s < $(ECO_IO_PATCH)
	@echo "eco: $(ECO_NAME) applied to a copy in $(ECO_SOURCES)"
	@touch $@

eco-sources: $(ECO_SOURCES)/applied

# Bench on the patched RTL, every run
eco-bench: $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench BENCH_RTL="$(ECO_RTL)" \
	    BENCH_SOURCES="$(ECO_TB)" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# Control unit tests on the patched RTL, with the tests that the control test patch adds
ECO_IO_NEW_TESTS := iteration_irq irq_set_clear irq_core_reset irq_control_reset
.PHONY: eco-io-tests
eco-io-tests: $(ECO_SOURCES)/applied
	$(MAKE) --no-print-directory io-tests IO_DIR=$(abspath $(ECO_SOURCES))/tests/io IO_BUILD=$(abspath $(ECO_BUILD))/io \
	    IO_TESTS="$(IO_TESTS) $(ECO_IO_NEW_TESTS)" \
	    IO_RTL="$(addprefix $(abspath $(ECO_SOURCES))/rtl/,iue_reset_tree.sv iue_csr.sv iue_run_control.sv iue_stream_in.sv iue_stream_out.sv)"

# Run the control unit tests on each mutant of the ECO's new lines in mutants.txt, each of which a test must catch
.PHONY: eco-mutants
eco-mutants: $(ECO_SOURCES)/applied
	bash scripts/eco_mutants.sh --list $(ECO_DIR)/mutants.txt --patch $(ECO_RTL_PATCH) \
	    --sources $(ECO_SOURCES) --out $(ECO_BUILD)/mutants --tests "$(IO_TESTS) $(ECO_IO_NEW_TESTS)" \
	    --rtl "$(notdir $(IO_RTL))"

# New runs on the unpatched RTL, each of which must fail
eco-bench-base: $(ECO_SOURCES)/applied
	@failed=0; for run in $(ECO_NEW_RUNS); do \
	  if $(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/bench-base BENCH_SOURCES="$(ECO_TB)" \
	      BENCH_RUNS=$$run > $(ECO_BUILD)/bench-base-$$run.log 2>&1; then \
	    echo "eco-bench-base: $$run passed on the unpatched RTL"; failed=1; \
	  else \
	    echo "eco-bench-base: $$run fails on the unpatched RTL, as it must"; \
	  fi; \
	done; exit $$failed

# Synthesis of the patched RTL
# Sign-off compares the ECO's netlist with this one, since no tool computes the patch that the layout takes.
ECO_SYNTH := $(ECO_BUILD)/synth
.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/iue.v
$(ECO_SYNTH)/iue.v: $(ECO_SOURCES)/applied tools/synth.tcl constraints/iue_func.sdc
	@mkdir -p $(ECO_SYNTH)
	@printf "%s\n" $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES)) > $(ECO_SYNTH)/files.f
	@echo "eco: synthesis of the patched RTL with $(SYNTH_THREADS) threads"
	rm -rf $(ECO_SYNTH)/stages
	$(SYNTH_RUN) $(ECO_SYNTH) $(ECO_SYNTH)/files.f constraints/iue_func.sdc $(SYNTH_THREADS) > $(ECO_SYNTH)/log.txt 2>&1
	@grep -h "^cells\|^area\|^registers" $(ECO_SYNTH)/results.txt

# Design description of the patched copy for sign-off
ECO_DESIGN := $(ECO_BUILD)/design.json
.PHONY: eco-design
eco-design: $(ECO_DESIGN)
$(ECO_DESIGN): design.json scripts/eco_design.py $(ECO_SOURCES)/applied eco/eco.mk
	python3 scripts/eco_design.py --design design.json --sources $(ECO_SOURCES) --runs "$(ECO_NEW_RUNS)" --out $@

# Metal-only change on the base's finished database
# The script edits spare cells and wires only, and writes its database, DEF, netlist and SPEF to the ECO's folder.
# It touches 74 nets, and the router redraws neighbours with them (21, the lite_clk trunk among them), so at
# most 95 nets may differ from the base. Sign-off's frozen figure has the same limit.
ECO_LAYOUT := $(ECO_BUILD)/final
ECO_REROUTED_MAX := 95
.PHONY: eco-layout
eco-layout: $(ECO_LAYOUT)/iue.gds
$(ECO_LAYOUT)/iue.gds: $(BUILD)/final/iue.gds $(FLOW_COMMON) $(ECO_DIR)/layout.tcl flow/merge_gds.py scripts/eco_rerouted.py
	@mkdir -p $(ECO_LAYOUT)
	ECO_OUT=$(abspath $(ECO_LAYOUT)) $(PNR_RUN) $(ECO_DIR)/layout.tcl > $(ECO_BUILD)/layout.log 2>&1 \
	    || { tail -n 20 $(ECO_BUILD)/layout.log; exit 1; }
	@grep "^eco:" $(ECO_BUILD)/layout.log
	python3 scripts/eco_rerouted.py --start $(BUILD)/final/iue.def --final $(ECO_LAYOUT)/iue.def \
	    --max $(ECO_REROUTED_MAX) > $(ECO_BUILD)/rerouted.txt || { tail -n 3 $(ECO_BUILD)/rerouted.txt; exit 1; }
	@grep -v "^eco_rerouted: [^ ]*$$" $(ECO_BUILD)/rerouted.txt
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_LAYOUT)/iue.def -rd gds_file=$@ > $(ECO_BUILD)/merge_gds.log 2>&1
$(ECO_LAYOUT)/iue.odb $(ECO_LAYOUT)/iue.v $(ECO_LAYOUT)/iue.def: $(ECO_LAYOUT)/iue.gds
