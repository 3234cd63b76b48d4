# Arithmetic unit tests

UNIT_BUILD ?= build/unit
UNIT_RTL ?= rtl
UNIT_JOBS ?= 4
UNIT_FMA_VECTORS ?= 4000000
UNIT_RCP_VECTORS ?= 2000000
UNIT_TESTS := model table fma rcp
UNIT_MAKEFILE := $(firstword $(MAKEFILE_LIST))

unit_package_value = $(shell sed -n 's/^ *parameter int $(1) = \([0-9]*\);.*/\1/p' $(UNIT_RTL)/iue_pkg.sv)
UNIT_VERILATOR := verilator --cc --exe --build -j $(UNIT_JOBS) -O3 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM
UNIT_MODEL := model/iue_fp.c model/iue_fp.h model/iue_rcp_table.h

.PHONY: unit $(addprefix unit-,$(UNIT_TESTS))

# Run every test, count the outcomes and fail if any test failed or could not run
unit:
	@passed=0; failed=0; \
	for test in $(UNIT_TESTS); do \
	  echo "unit: $$test"; \
	  if $(MAKE) --no-print-directory -f $(UNIT_MAKEFILE) unit-$$test; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "unit: $$test FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

unit-model: $(UNIT_BUILD)/model_check
	$(UNIT_BUILD)/model_check

# Check that the committed table is what the generator writes
unit-table:
	@mkdir -p $(UNIT_BUILD)/table
	python3 scripts/gen_rcp_table.py --rtl $(UNIT_BUILD)/table/iue_rcp_table.sv --header $(UNIT_BUILD)/table/iue_rcp_table.h
	diff $(UNIT_RTL)/iue_rcp_table.sv $(UNIT_BUILD)/table/iue_rcp_table.sv
	diff model/iue_rcp_table.h $(UNIT_BUILD)/table/iue_rcp_table.h

unit-fma: $(UNIT_BUILD)/fma/Viue_fma
	$(UNIT_BUILD)/fma/Viue_fma $(UNIT_FMA_VECTORS)

unit-rcp: $(UNIT_BUILD)/rcp/Viue_rcp
	$(UNIT_BUILD)/rcp/Viue_rcp $(UNIT_RCP_VECTORS) 1

$(UNIT_BUILD)/iue_fp.o: $(UNIT_MODEL)
	@mkdir -p $(dir $@)
	gcc -std=c99 -O2 -Wall -Wextra -Werror -Imodel -c model/iue_fp.c -o $@

$(UNIT_BUILD)/model_check: tests/unit/model_check.c $(UNIT_BUILD)/iue_fp.o
	gcc -std=c99 -O2 -Wall -Wextra -Werror -Imodel tests/unit/model_check.c $(UNIT_BUILD)/iue_fp.o -lm -o $@

$(UNIT_BUILD)/fma/Viue_fma: $(UNIT_RTL)/iue_pkg.sv $(UNIT_RTL)/iue_fma.sv tests/unit/fma_tb.cpp $(UNIT_BUILD)/iue_fp.o
	$(UNIT_VERILATOR) -CFLAGS "-O2 -DFMA_LATENCY=$(call unit_package_value,FMA_LATENCY) -I$(abspath model)" \
	  --top-module iue_fma -Mdir $(UNIT_BUILD)/fma -o Viue_fma \
	  $(UNIT_RTL)/iue_pkg.sv $(UNIT_RTL)/iue_fma.sv tests/unit/fma_tb.cpp $(abspath $(UNIT_BUILD)/iue_fp.o)

$(UNIT_BUILD)/rcp/Viue_rcp: $(UNIT_RTL)/iue_pkg.sv $(UNIT_RTL)/iue_rcp_table.sv $(UNIT_RTL)/iue_rcp.sv tests/unit/rcp_tb.cpp $(UNIT_BUILD)/iue_fp.o
	$(UNIT_VERILATOR) -CFLAGS "-O2 -DRCP_LATENCY=$(call unit_package_value,RCP_LATENCY) -I$(abspath model)" \
	  --top-module iue_rcp -Mdir $(UNIT_BUILD)/rcp -o Viue_rcp \
	  $(UNIT_RTL)/iue_pkg.sv $(UNIT_RTL)/iue_rcp_table.sv $(UNIT_RTL)/iue_rcp.sv tests/unit/rcp_tb.cpp $(abspath $(UNIT_BUILD)/iue_fp.o)
