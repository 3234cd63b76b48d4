# Control and stream unit tests

IO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IO_ROOT := $(abspath $(IO_DIR)/../..)
IO_BUILD ?= $(IO_ROOT)/build/io
IO_SEED ?= 1
IO_JOBS ?= 2
IO_TIMEOUT ?= 900

IO_RTL := $(addprefix $(IO_ROOT)/rtl/,iue_reset_tree.sv iue_csr.sv iue_run_control.sv iue_stream_in.sv iue_stream_out.sv)

IO_TESTS := registers errors same_cycle run failure start_first back_to_back output_backpressure malformed \
	reset_input reset_output both_resets control_reset start_race first_cycle in_reset_level iteration_irq \
	irq_set_clear irq_core_reset irq_control_reset

IO_VERILATOR := verilator --binary --timing --assert -j $(IO_JOBS) --x-initial unique --x-assign unique -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY

.PHONY: io-tests io-build

$(IO_BUILD)/tb_io/Vtb_io: $(IO_RTL) $(IO_DIR)/tb_io.sv
	@mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module tb_io -Mdir $(IO_BUILD)/tb_io $(IO_RTL) $(IO_DIR)/tb_io.sv > $(IO_BUILD)/tb_io.build.log 2>&1 || (tail -20 $(IO_BUILD)/tb_io.build.log; rm -f $@)

$(IO_BUILD)/tb_reset_tree/Vtb_reset_tree: $(IO_ROOT)/rtl/iue_reset_tree.sv $(IO_DIR)/tb_reset_tree.sv
	@mkdir -p $(IO_BUILD)
	$(IO_VERILATOR) --top-module tb_reset_tree -Mdir $(IO_BUILD)/tb_reset_tree $^ > $(IO_BUILD)/tb_reset_tree.build.log 2>&1 || (tail -20 $(IO_BUILD)/tb_reset_tree.build.log; rm -f $@)

io-build: $(IO_BUILD)/tb_io/Vtb_io $(IO_BUILD)/tb_reset_tree/Vtb_reset_tree

# Run every test; a test that fails to build, crashes or times out counts as failed
io-tests: io-build
	@passed=0; failed=0; \
	for test in reset_tree $(IO_TESTS); do \
	  if [ $$test = reset_tree ]; then binary=$(IO_BUILD)/tb_reset_tree/Vtb_reset_tree; else binary=$(IO_BUILD)/tb_io/Vtb_io; fi; \
	  log=$(IO_BUILD)/$$test.log; \
	  echo "running $$test"; \
	  if [ -x $$binary ]; then \
	    timeout $(IO_TIMEOUT) $$binary +TEST=$$test +verilator+seed+$(IO_SEED) +verilator+rand+reset+2 > $$log 2>&1; \
	  else \
	    echo "no binary for $$test" > $$log; \
	  fi; \
	  if grep -q "^TEST $$test PASS" $$log; then \
	    passed=$$((passed + 1)); echo "  $$test passed"; \
	  else \
	    failed=$$((failed + 1)); echo "  $$test FAILED, see $$log"; grep -m 5 ERROR $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Faults of faults.txt, each in a copy of the control RTL, which the tests must catch
IO_FAULTS ?= $(IO_DIR)/faults.txt
IO_FAULTS_SOURCES := $(IO_BUILD)/faults/src

.PHONY: io-faults
io-faults:
	rm -rf $(IO_FAULTS_SOURCES) && mkdir -p $(IO_FAULTS_SOURCES)/rtl $(IO_FAULTS_SOURCES)/tests/io
	cp $(IO_RTL) $(IO_FAULTS_SOURCES)/rtl/
	cp $(IO_DIR)/* $(IO_FAULTS_SOURCES)/tests/io/
	bash $(IO_ROOT)/scripts/eco_mutants.sh --list $(IO_FAULTS) --sources $(IO_FAULTS_SOURCES) \
	    --out $(IO_BUILD)/faults/run --tests "$(IO_TESTS)" --rtl "$(notdir $(IO_RTL))"
