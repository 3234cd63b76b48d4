# Four-state check of the control outputs after reset

XCHECK_BUILD ?= build/bench/xcheck
XCHECK_RTL_PACKAGES := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv
XCHECK_RTL := $(XCHECK_RTL_PACKAGES) $(filter-out $(XCHECK_RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
XCHECK_CELLS := tests/engine/models/ICGx1_ASAP7_75t_R.v
XCHECK_FILES := $(XCHECK_RTL) $(sort $(wildcard tb/macros/*.v)) $(XCHECK_CELLS) tests/xcheck/iue_xcheck_tb.sv

.PHONY: xcheck

# The run passes only when the simulator exits cleanly and the bench's last word is XCHECK PASS
xcheck:
	@test -n "$(SIM_FOURSTATE)" || { echo "xcheck: SIM_FOURSTATE is not set"; exit 1; }
	@mkdir -p $(XCHECK_BUILD)
	@echo "xcheck: four-state run of iue from unknown state"
	@$(SIM_FOURSTATE) iue_xcheck_tb $(XCHECK_FILES) > $(XCHECK_BUILD)/xcheck.log 2>&1; \
	status=$$?; \
	grep -E '^(xcheck|ERROR)' $(XCHECK_BUILD)/xcheck.log | head -n 40; \
	if [ $$status -eq 0 ] && grep -q '^XCHECK PASS$$' $(XCHECK_BUILD)/xcheck.log; then \
	    echo "1 passed, 0 failed"; \
	else \
	    echo "xcheck: failed (exit $$status), see $(XCHECK_BUILD)/xcheck.log"; \
	    echo "0 passed, 1 failed"; \
	    exit 1; \
	fi
