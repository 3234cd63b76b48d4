# Burgdorf-IUE build

NUM_THREADS ?= 8
SYNTH_THREADS ?= 4
BUILD := build/flow

export NUM_THREADS
export FLOW_BUILD := $(CURDIR)/$(BUILD)

include tools/tools.mk
include model/model.mk
include model/cases.mk
include tests/unit/unit.mk
include tests/io/io.mk
include tests/engine2/engine2.mk
include tests/engine2/stream.mk
include tb/bench.mk
include scripts/checks.mk
include tests/bench_cases/bench_cases.mk
-include tests/xcheck/xcheck.mk

# Clock gate probe over the runs whose program has lane reciprocals
# A lane's gate is held open while a reciprocal result is on its way back, so these runs show that every gate
# still closes once the engine is idle. The copy with the gate enable tied high must fail the probe.
GATE_PROBE_RUNS := workload iterations failures
GATE_PROBE_BAD := build/gate-probe-bad
.PHONY: gate-probe gate-probe-bad
gate-probe:
	$(MAKE) --no-print-directory bench-gates BENCH_GATE_RUNS="$(GATE_PROBE_RUNS)"

$(GATE_PROBE_BAD)/iue_lane.sv: rtl/iue_lane.sv
	@mkdir -p $(dir $@)
	sed 's/^    \.enable      (.*),$$/    .enable      (1'"'"'b1),/' $< > $@
	@grep -q "enable      (1'b1)" $@ || { echo "gate-probe-bad: the gate enable was not found"; exit 1; }

gate-probe-bad: $(GATE_PROBE_BAD)/iue_lane.sv
	@if $(MAKE) --no-print-directory bench-gates BENCH_GATE_RUNS=registers BENCH_BUILD=$(GATE_PROBE_BAD)/bench \
	    BENCH_RTL="$(filter-out rtl/iue_lane.sv,$(BENCH_RTL)) $<" > $(GATE_PROBE_BAD)/run.log 2>&1; then \
	  echo "gate-probe-bad: lane gates tied open passed the probe"; exit 1; \
	fi; \
	grep -m 2 "idle cycles" $(GATE_PROBE_BAD)/bench/logs-gates/registers.log; \
	echo "gate-probe-bad: the probe failed lane gates tied open, as it must"

# Lane FMAs by phase of the full window, then the same report with each fault, which must fail
.PHONY: model-count
model-count: $(MODEL_DIR)/iue_model
	$(MODEL_DIR)/iue_model count
	@for fault in tail lanes; do \
	    echo "model-count: fault $$fault"; \
	    if IUE_COUNT_FAULT=$$fault $(MODEL_DIR)/iue_model count > $(MODEL_DIR)/count_$$fault.txt; then \
	        echo "model-count: FAIL: the report passed its self-checks with fault $$fault"; exit 1; \
	    fi; \
	    grep -m 1 "FAIL: the phases" $(MODEL_DIR)/count_$$fault.txt; \
	done; echo "model-count: both faults fail the self-checks"

# Integration checks, as CI runs them
.PHONY: ci signoff
ci:
	bash scripts/ci.sh

# Whole sign-off of the current release from a clean build, then the project's own checks
# Every step runs to its end, and the target fails if any of them failed. SIGNOFF_ARGS passes options such as
# --record.
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/iue.toml
SIGNOFF_OUT ?= build/signoff/iue
SIGNOFF_OWN := check-route check-floorplan check-floorplan-bad checks xcheck views-read handoff-reports
signoff: finish views
	@status=0; \
	echo "signoff: the sign-off command on $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) || status=1; \
	for step in $(SIGNOFF_OWN); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step HANDOFF_IR_DIR=$(SIGNOFF_OUT)/ir || { status=1; echo "signoff: $$step FAILED"; }; \
	done; \
	exit $$status

.PHONY: all synth floorplan place cts route finish eco views check-route check-floorplan check-floorplan-bad early \
    layout-png flow-ci unit-cells FORCE
.DELETE_ON_ERROR:

all: route

# Sources
RTL_PACKAGES := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv
RTL_SOURCES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FILES := constraints/iue_func.sdc constraints/iue_shift.sdc
FLOW_COMMON := flow/setup.tcl constraints/iue_func.sdc

# Folder whose final/ the hand-off views come from
VIEW_FLOW ?= $(BUILD)

# Finishing starts from the ECO round while the flow has one
FINISH_FROM := $(if $(wildcard flow/eco.tcl),7_eco,5_route)
export FINISH_FROM

# Content stamps
# A stamp is rewritten only when the sha256 of its inputs changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

$(BUILD)/stamps/synth: $(RTL_SOURCES) tools/synth.tcl constraints/iue_func.sdc FORCE
	$(call stamp)
$(BUILD)/stamps/floorplan: $(BUILD)/synth/iue.v $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl FORCE
	$(call stamp)
$(BUILD)/stamps/place: $(BUILD)/2_floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan.tcl flow/spares.tcl FORCE
	$(call stamp)
$(BUILD)/stamps/cts: $(BUILD)/3_place.odb $(FLOW_COMMON) flow/cts.tcl FORCE
	$(call stamp)
$(BUILD)/stamps/route: $(BUILD)/4_cts.odb $(FLOW_COMMON) flow/route.tcl FORCE
	$(call stamp)
$(BUILD)/stamps/eco: $(BUILD)/5_route.odb $(FLOW_COMMON) flow/eco.tcl FORCE
	$(call stamp)
$(BUILD)/stamps/finish: $(BUILD)/$(FINISH_FROM).odb $(FLOW_COMMON) flow/finish.tcl flow/merge_gds.py FORCE
	$(call stamp)
$(VIEW_FLOW)/stamps/views: $(VIEW_FLOW)/final/iue.odb $(VIEW_FLOW)/final/iue.gds $(FLOW_COMMON) flow/views.tcl \
    $(PNR_VIEW_SETTINGS) $(SDC_FILES) scripts/check_views.py FORCE
	$(call stamp)

# Synthesis
synth: $(BUILD)/synth/iue.v
$(BUILD)/synth/files.f: $(BUILD)/stamps/synth
	@mkdir -p $(dir $@)
	@printf "%s\n" $(RTL_SOURCES) > $@
$(BUILD)/synth/iue.v: $(BUILD)/stamps/synth $(BUILD)/synth/files.f
	@echo "Synthesis of $(words $(RTL_SOURCES)) RTL files with $(SYNTH_THREADS) threads"
	rm -rf $(BUILD)/synth/stages
	$(SYNTH_RUN) $(BUILD)/synth $(BUILD)/synth/files.f constraints/iue_func.sdc $(SYNTH_THREADS) > $(BUILD)/synth/log.txt 2>&1
	@grep -h "^cells\|^area\|^registers" $(BUILD)/synth/results.txt

# Physical stages
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/final/iue.gds
eco: $(BUILD)/7_eco.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1
$(BUILD)/3_place.odb: $(BUILD)/stamps/place
	$(PNR_RUN) flow/place.tcl > $(BUILD)/place.log 2>&1
$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/cts.log 2>&1
$(BUILD)/5_route.odb: $(BUILD)/stamps/route
	$(PNR_RUN) flow/route.tcl > $(BUILD)/route.log 2>&1
$(BUILD)/final/iue.gds: $(BUILD)/stamps/finish
	@mkdir -p $(BUILD)/final
	$(PNR_RUN) flow/finish.tcl > $(BUILD)/finish.log 2>&1
	klayout -zz -r flow/merge_gds.py -rd def_file=$(BUILD)/final/iue.def -rd gds_file=$@ > $(BUILD)/merge_gds.log 2>&1
$(BUILD)/final/iue.odb $(BUILD)/final/iue.v $(BUILD)/final/iue.def: $(BUILD)/final/iue.gds
$(BUILD)/7_eco.odb: $(BUILD)/stamps/eco
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/eco.log 2>&1

# Hand-off views
# The abstract that the router writes closes every layer over the keep-out, so the views check must refuse it
# before it passes the edited one.
VIEWS := $(VIEW_FLOW)/views
VIEWS_RAW := $(VIEW_FLOW)/views_raw
VIEW_RUN = FLOW_BUILD=$(abspath $(VIEW_FLOW)) VIEW_TIMER_SETTINGS=$(abspath $(PNR_VIEW_SETTINGS)) $(PNR_RUN)
views: $(VIEWS)/done
$(VIEWS)/done: $(VIEW_FLOW)/stamps/views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS) $(VIEWS_RAW)
	@echo "views: SS timing model and abstract of $(VIEW_FLOW)/final"
	VIEW_CORNER=ss $(VIEW_RUN) flow/views.tcl > $(VIEWS_RAW)/ss.log 2>&1
	@echo "views: FF timing model"
	VIEW_CORNER=ff $(VIEW_RUN) flow/views.tcl > $(VIEWS_RAW)/ff.log 2>&1
	cp $(VIEW_FLOW)/final/iue.gds $(VIEW_FLOW)/final/iue.v $(VIEW_FLOW)/final/iue_ss.spef $(VIEW_FLOW)/final/iue_ff.spef \
	    $(VIEWS)/
	@echo "views: the closed abstract must fail"
	! python3 scripts/check_views.py --views $(VIEWS) --def $(VIEW_FLOW)/final/iue.def --lef $(VIEWS_RAW)/iue_closed.lef \
	    > $(VIEWS_RAW)/check_closed.log
	@grep "OBS M1" $(VIEWS_RAW)/check_closed.log
	python3 scripts/check_views.py --views $(VIEWS) --def $(VIEW_FLOW)/final/iue.def > $(VIEWS_RAW)/check.log; \
	    status=$$?; cat $(VIEWS_RAW)/check.log; exit $$status
	@ls $(VIEWS)
	@touch $@

# Read the views back as the SoC will
# KLayout compares LEF and GDS, the router places and routes a small top around the abstract, and the timer
# compares the Liberty view under a top with the flat netlist and its SPEF at each corner. The timer then reads
# each constraint view on the netlist with nothing of the sign-off command loaded, where the sign-off functional
# constraints must fail.
VIEWS_READ := $(VIEW_FLOW)/views_read
VIEWS_READ_ENV = VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_READ=$(abspath $(VIEWS_READ))
.PHONY: views-read
views-read: $(VIEWS)/done
	@mkdir -p $(VIEWS_READ)
	@status=0; \
	echo "views-read: LEF and GDS in KLayout"; \
	klayout -zz -r scripts/read_views_klayout.py -rd views=$(VIEWS) > $(VIEWS_READ)/klayout.log 2>&1 || status=1; \
	grep "^read_views\|^PASS\|^FAIL" $(VIEWS_READ)/klayout.log | tail -1; \
	echo "views-read: LEF in the router"; \
	$(VIEWS_READ_ENV) $(PNR_RUN) scripts/read_views_layout.tcl > $(VIEWS_READ)/layout.log 2>&1 || status=1; \
	tail -1 $(VIEWS_READ)/layout.log; \
	for corner in ss ff; do \
	  for mode in model flat; do \
	    echo "views-read: $$mode timing at $$corner"; \
	    $(VIEWS_READ_ENV) VIEWS_MODE=$$mode VIEWS_CORNER=$$corner sta -no_init -no_splash -exit \
	      scripts/read_views_timing.tcl > $(VIEWS_READ)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -1 $(VIEWS_READ)/timing_$${mode}_$$corner.log; \
	  done; \
	  tclsh scripts/compare_views_timing.tcl $(VIEWS_READ) $$corner || status=1; \
	done; \
	echo "views-read: the sign-off functional constraints must fail alone"; \
	if $(VIEWS_READ_ENV) VIEWS_SDC_MODE=func VIEWS_CORNER=ss VIEWS_SDC=$(abspath constraints/iue_func.sdc) \
	    sta -no_init -no_splash -exit scripts/read_views_sdc.tcl > $(VIEWS_READ)/sdc_signoff_func.log 2>&1; then \
	  echo "views-read: the sign-off constraints passed alone"; status=1; \
	else \
	  grep "calls outside\|sources" $(VIEWS_READ)/sdc_signoff_func.log \
	    || { echo "views-read: the sign-off constraints failed for another reason"; status=1; }; \
	fi; \
	for corner in ss ff; do \
	  for mode in func shift; do \
	    echo "views-read: constraint view iue_$${mode}_$$corner.sdc alone"; \
	    $(VIEWS_READ_ENV) VIEWS_SDC_MODE=$$mode VIEWS_CORNER=$$corner sta -no_init -no_splash -exit \
	      scripts/read_views_sdc.tcl > $(VIEWS_READ)/sdc_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -2 $(VIEWS_READ)/sdc_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# Hand-off reports of the finished block
# Each report is the output of a project check on build/flow/final. The drop comes from a sign-off run's ir folder
# when HANDOFF_IR_DIR names one (build/signoff/iue/ir after make signoff), else from the project's record.
HANDOFF := build/handoff
HANDOFF_IR_DIR ?=
HANDOFF_CHECKS := check-fanout check-stage-balance check-vt check-pivot check-clocks
.PHONY: handoff-reports
handoff-reports:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/logs; passed=0; failed=0; \
	for check in $(HANDOFF_CHECKS); do \
	  echo "handoff-reports: $$check"; \
	  { $(MAKE) --no-print-directory $$check CHECKS_BUILD=$(abspath $(HANDOFF))/logs \
	      CHECK_FANOUT_LIST=$(abspath $(HANDOFF))/fanout_all.txt 2>&1; echo $$? > $(HANDOFF)/logs/$$check.status; } \
	    | tee $(HANDOFF)/$${check#check-}.txt | grep -E "^[a-z_]+(_max|_pct|_cycles|_ps) |^(clk|lite_clk) +(SS|FF) |: running$$"; \
	  if [ "$$(cat $(HANDOFF)/logs/$$check.status)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "handoff-reports: $$check FAILED"; fi; \
	done; \
	echo "handoff-reports: ir"; \
	if python3 scripts/report_ir.py $(if $(HANDOFF_IR_DIR),--ir-dir $(HANDOFF_IR_DIR)) --out $(HANDOFF)/ir.txt; then \
	  passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "handoff-reports: ir FAILED"; fi; \
	grep -h "^register_fanout_max\|^stage_share_pct\|^fma_latency\|^slvt_share_pct\|^pivot_path\|^lite_clk_offset\|^ir_drop_pct\|^source\|^clk \|^lite_clk " \
	  $(HANDOFF)/*.txt > $(HANDOFF)/summary.txt; \
	echo "handoff-reports: summary in $(HANDOFF)/summary.txt"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Checks
# Legal placement, routed nets, supplies, router markers and slack of the finished block
check-route: $(BUILD)/final/iue.gds
	$(PNR_RUN) flow/check_route.tcl > $(BUILD)/check_route.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL|PENDING)" $(BUILD)/check_route.log; exit $$status

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/3_place.def \
	    $(if $(wildcard $(BUILD)/5_route.def),--routed $(BUILD)/5_route.def)

# The floorplan check must fail on its bad case
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --floorplan tests/cases/floorplan_bad/bad.def \
	    --placed tests/cases/floorplan_bad/bad.def --routed tests/cases/floorplan_bad/bad.def

early: $(BUILD)/3_place.odb
	signoff run -j $(NUM_THREADS) signoff/iue.toml --early $(BUILD)/3_place.def --out build/signoff/iue.early

# Flow run of CI
# Each step runs only when the one before it passed, and the elapsed time is printed at every step.
FLOW_CI_STEPS := synth route finish check-route check-floorplan check-floorplan-bad early
flow-ci:
	@start=$$(date +%s); for step in $(FLOW_CI_STEPS); do \
	    echo "flow-ci: $$step at $$(( $$(date +%s) - start )) s"; \
	    $(MAKE) --no-print-directory $$step || { echo "flow-ci: $$step failed"; exit 1; }; \
	done; echo "flow-ci: passed in $$(( $$(date +%s) - start )) s"

# Cells of each unit in the synthesized netlist
unit-cells: $(BUILD)/synth/iue.v
	python3 scripts/unit_cells.py $<

# Layout picture of the finished block
# KLayout draws the groups of the DEF on layers of its own, so each group gets a colour that reads at README size.
# PICTURE_FLOW names another build to draw
PICTURE_FLOW ?= $(BUILD)
layout-png: runs/layout.png
runs/layout.png: $(PICTURE_FLOW)/final/iue.def flow/picture.py
	klayout -zz -r flow/picture.py -rd def_file=$< -rd picture_png=$@ -rd picture_width=1100 > $(PICTURE_FLOW)/picture.log 2>&1
	@tail -1 $(PICTURE_FLOW)/picture.log

FORCE:
