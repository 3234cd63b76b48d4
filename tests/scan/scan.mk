# Scan shift simulation

SCAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCAN_ROOT := $(abspath $(SCAN_DIR)/../..)
SCAN_BUILD ?= $(SCAN_ROOT)/build/checks/scan
SCAN_DEF ?= $(SCAN_ROOT)/build/flow/5_route.def
SCAN_JOBS ?= 4
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 3600
SCAN_OPENROAD ?= openroad -exit -no_init -no_splash

SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_FILES := asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v
SCAN_MACROS := $(wildcard $(SCAN_ROOT)/tb/macros/*.v)
SCAN_VERILATOR := verilator --binary --timing -j $(SCAN_JOBS) --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN

.PHONY: scan-sim scan-trace

# Trace the chains in the layout and write its netlist
$(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/iue.v &: $(SCAN_DEF) $(SCAN_DIR)/scan_chains.tcl $(SCAN_ROOT)/scripts/check_design.tcl
	@mkdir -p $(SCAN_BUILD)
	@echo "scan: tracing the chains in $(SCAN_DEF)"
	@{ SCAN_BUILD=$(SCAN_BUILD) CHECK_DEF=$(SCAN_DEF) timeout $(SCAN_TIMEOUT) $(SCAN_OPENROAD) $(SCAN_DIR)/scan_chains.tcl 2>&1; \
	  echo $$? > $(SCAN_BUILD)/trace.status; } | tee $(SCAN_BUILD)/trace.log | grep -v '^\[\(INFO\|WARNING\)'; \
	  status=$$(cat $(SCAN_BUILD)/trace.status); \
	  if [ "$$status" != 0 ]; then rm -f $(SCAN_BUILD)/chains.txt $(SCAN_BUILD)/iue.v; exit 1; fi

scan-trace: $(SCAN_BUILD)/chains.txt

# Copy the kit's cell models for each Vt flavour
# The kit models only the RVT names. Logic is the same in every flavour, so each copy only renames the modules.
$(SCAN_BUILD)/cells/stamp: $(SCAN_DIR)/scan_cells.v
	@mkdir -p $(SCAN_BUILD)/cells
	@for file in $(addprefix $(SCAN_KIT_MODELS)/,$(SCAN_KIT_FILES)) $(SCAN_DIR)/scan_cells.v; do \
	  test -r $$file || { echo "scan: missing cell models $$file"; exit 1; }; \
	  base=$$(basename $$file .v); \
	  cp $$file $(SCAN_BUILD)/cells/$${base}_R.v; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_BUILD)/cells/$${base}_$$vt.v; \
	  done; \
	done
	@touch $@

# Build the testbench around the netlist
$(SCAN_BUILD)/obj/Vtb_scan: $(SCAN_BUILD)/iue.v $(SCAN_BUILD)/cells/stamp $(SCAN_DIR)/tb_scan.sv $(SCAN_MACROS)
	@echo "scan: building the netlist testbench (several minutes)"
	@$(SCAN_VERILATOR) --top-module tb_scan -Mdir $(SCAN_BUILD)/obj $(SCAN_DIR)/tb_scan.sv $(SCAN_BUILD)/iue.v \
	  $(SCAN_BUILD)/cells/*.v $(SCAN_MACROS) > $(SCAN_BUILD)/build.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/build.log; rm -f $@; exit 1; }

# Shift a pattern through every chain
scan-sim: $(SCAN_BUILD)/obj/Vtb_scan
	@echo "scan: shifting through every chain"
	@timeout $(SCAN_TIMEOUT) $(SCAN_BUILD)/obj/Vtb_scan +chains=$(SCAN_BUILD)/chains.txt \
	  +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_BUILD)/sim.log 2>&1; \
	  status=$$?; grep -v '^- ' $(SCAN_BUILD)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS$$' $(SCAN_BUILD)/sim.log
