# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQ_TOOL := eqcheck

# Synthesis: script, output folder, file list, constraints, threads
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one Tcl script a stage
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(NUM_THREADS)

# Simulation
SIM_RUN = $(SIM_TOOL) sim

# Four-state simulation of a bench top, and a two-state one from a random start of seed $(1)
SIM_FOURSTATE = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --top
SIM_RANDOM_START = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --two-state=random:$(1) --two-state-module iue --top

# Tool versions for the records
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQ_TOOL); do $$tool --version; done

# Equivalence of the routed netlist with the RTL, in two proofs that chain
# 1. the synthesized netlist against the routed one, gate against gate;
# 2. the RTL against the synthesized netlist, with the synthesis stages and a register map of array elements as hints.
# Both start from the reset, hold scan_en at 0 and leave scan_out off. A third run gives the routed netlist with
# its s_axil_rdata[0] port buffer made an inverter, and must end not equivalent (exit 1). Only exit 0 passes a
# proof; the times and verdicts go into summary.txt. The target equivalence-layout runs the first proof and the
# bad netlist alone.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# the inputs one level down.
EQ_DIR = $(realpath $(BUILD))/equivalence
# The SRAM macros are compared at their pins, as black boxes of the reference
EQ_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
EQ_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
            OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
            $(KIT_LIB)/asap7sc7p5t_$(group))) $(foreach macro,$(EQ_MACROS),$(KIT_LIB)/$(macro).lib)
EQ_NO_SCAN_OUT = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^(\s*)output \[15:0\] scan_out;/$$1wire [15:0] scan_out;/m'
# The bad netlist: the port buffer of s_axil_rdata[0] becomes an inverter
EQ_BAD_EDIT = s/\bBUF(x\d+\w*?)_ASAP7_75t_(\w+)(\s+\S+\s*\(\.A\(\S+\),\s*\.Y\(s_axil_rdata\[0\]\)\))/INVx2_ASAP7_75t_$$2$$3/
# Run one job and record it; $(1) is its name, $(2) the exit status that passes it. Every job runs, and the rule
# fails at the end if any of them did not give its status.
EQ_JOB = cd $(EQ_DIR) && start=$$(date +%s) && { $(EQ_TOOL) --config $(1).yaml > $(1).out 2>&1; status=$$?; } ; \
    if [ $$status -eq $(2) ]; then result=PASS; else result=FAIL; fi; \
    echo "$(1): $$result, exit $$status (passes at $(2)) after $$(( $$(date +%s) - start )) s: \
    $$(grep -o 'Verdict: .*' $(1).out | head -1 | cut -c1-200)" | tee -a summary.txt
$(BUILD)/equivalence/inputs: $(BUILD)/final/iue.v $(BUILD)/synth/iue.v $(BUILD)/synth/files.f tools/eqcheck_rtl.yaml \
    tools/eqcheck_layout.yaml tools/eq_hints.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	echo "Equivalence: reference from the RTL without scan_out"
	$(SYNTH_TOOL) ref --top iue $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach macro,$(EQ_MACROS),--blackbox $(macro)) \
	    --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $$(cat $(BUILD)/synth/files.f)
	echo "Equivalence: synthesized and routed netlists without scan_out, and the bad routed netlist"
	$(EQ_NO_SCAN_OUT) $(BUILD)/synth/iue.v > $(EQ_DIR)/in/synth.v
	$(EQ_NO_SCAN_OUT) $(BUILD)/final/iue.v > $(EQ_DIR)/in/net.v
	perl -0pe '$(EQ_BAD_EDIT) or die "no port buffer on s_axil_rdata[0]\n"' $(EQ_DIR)/in/net.v > $(EQ_DIR)/in/bad.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	python3 tools/eq_hints.py $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/stages/ladder.txt $(EQ_DIR)/in/map.lec
	libs="liberty_files: [$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	for job in rtl layout; do cp tools/eqcheck_$$job.yaml $(EQ_DIR)/$$job.yaml; echo "$$libs" >> $(EQ_DIR)/$$job.yaml; done; \
	sed -e 's#in/net.v#in/bad.v#; s/layout\.json/bad.json/; s/layout\.log/bad.log/' $(EQ_DIR)/layout.yaml > $(EQ_DIR)/bad.yaml
	touch $@
# The gate-against-gate proof and its bad netlist
$(BUILD)/equivalence/layout-pass: $(BUILD)/equivalence/inputs
	rm -f $(EQ_DIR)/summary.txt
	$(call EQ_JOB,layout,0)
	$(call EQ_JOB,bad,1)
	! grep -q ": FAIL" $(EQ_DIR)/summary.txt
	touch $@
# The RTL proof, after the other two
$(BUILD)/equivalence/pass: $(BUILD)/equivalence/layout-pass
	$(call EQ_JOB,rtl,0)
	tail -n 1 $(EQ_DIR)/summary.txt | grep -q "^rtl: PASS"
	touch $@
