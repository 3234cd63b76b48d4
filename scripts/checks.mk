# Design target checks

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_ROOT := $(abspath $(CHECKS_DIR)/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECK_FLOW ?= $(CHECKS_ROOT)/build/flow
# The checks read the finished block with its extracted wires, since the ECO round balances lite_clk on them
CHECK_DEF ?= $(CHECK_FLOW)/final/iue.def
CHECK_VT_DESIGN ?= $(CHECK_DEF)
CHECK_SDC ?= $(CHECKS_ROOT)/constraints/iue_func.sdc
CHECK_SPEF ?= $(CHECK_FLOW)/final/iue_ss.spef
CHECK_SPEF_ss ?= $(CHECK_FLOW)/final/iue_ss.spef
CHECK_SPEF_ff ?= $(CHECK_FLOW)/final/iue_ff.spef
CHECK_JOBS ?= 4
CHECK_TIMEOUT ?= 3600
CHECK_OPENROAD ?= openroad -exit -no_init -no_splash
CHECK_PYTHON ?= /usr/bin/python3
SCAN_DEF ?= $(CHECK_FLOW)/5_route.def

include $(CHECKS_ROOT)/tests/scan/scan.mk

# Run one check, keep its log and pass on its exit status
# The OpenROAD sessions print every LEF and Liberty note, so the console shows the check's own lines only.
check_run = @mkdir -p $(CHECKS_BUILD); echo "$(1): running"; \
	{ timeout $(CHECK_TIMEOUT) $(2) 2>&1; echo $$? > $(CHECKS_BUILD)/$(1).status; } \
	| tee $(CHECKS_BUILD)/$(1).log | grep -v '^\[\(INFO\|WARNING\)'; \
	exit $$(cat $(CHECKS_BUILD)/$(1).status)

.PHONY: checks check-vt check-fanout check-stage-balance check-clocks check-pivot

check-vt:
	$(call check_run,check-vt,$(CHECK_PYTHON) $(CHECKS_DIR)/check_vt.py $(CHECK_VT_DESIGN))

check-fanout:
	$(call check_run,check-fanout,env CHECK_DEF=$(CHECK_DEF) $(CHECK_OPENROAD) $(CHECKS_DIR)/check_fanout.tcl)

check-stage-balance:
	$(call check_run,check-stage-balance,env CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) CHECK_SPEF=$(CHECK_SPEF) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/check_stage_balance.tcl)

# Measure each corner in a session of its own, and fail after both if either fails
check-clocks:
	@status=0; \
	for corner in ss ff; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-clocks-$$corner || status=1; \
	done; \
	exit $$status

check-clocks-%:
	$(call check_run,check-clocks-$*,env CHECK_CORNER=$* CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_SPEF=$(or $(CHECK_SPEF_$*),$(CHECK_SPEF)) $(CHECK_OPENROAD) $(CHECKS_DIR)/check_clocks.tcl)

check-pivot:
	$(call check_run,check-pivot,$(CHECK_PYTHON) $(CHECKS_DIR)/check_pivot_path.py --build $(CHECKS_BUILD)/pivot \
	  --jobs $(CHECK_JOBS))

# Slack between the two clock domains at each corner, which bounds the skew that the clock pins may have
# SKEW_SPEF_DIR names a folder of SS.spef, TT.spef and FF.spef, such as a sign-off run's parasitics.
SKEW_CORNERS ?= ss ff
SKEW_SPEF_DIR ?=
CHECK_NETLIST ?= $(CHECK_FLOW)/final/iue.v
.PHONY: cross-domain-slack
cross-domain-slack:
	@status=0; \
	for corner in $(SKEW_CORNERS); do \
	  spef=$(if $(SKEW_SPEF_DIR),$(SKEW_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef,$(CHECK_FLOW)/final/iue_$$corner.spef); \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) cross-domain-slack-$$corner SKEW_SPEF=$$spef || status=1; \
	done; \
	exit $$status

cross-domain-slack-%:
	$(call check_run,cross-domain-slack-$*,env SKEW_CORNER=$* SKEW_NETLIST=$(CHECK_NETLIST) SKEW_SPEF=$(SKEW_SPEF) \
	  sta -no_init -no_splash -exit $(CHECKS_DIR)/cross_domain_slack.tcl)

# Run every check and count the outcomes
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS := check-vt check-fanout check-stage-balance check-clocks check-pivot scan-sim

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "$$check FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
