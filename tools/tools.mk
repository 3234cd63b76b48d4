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

# Equivalence of the routed netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with the inputs one level down.
EQ_DIR = $(realpath $(BUILD))/equivalence
# The SRAM macros are compared at their pins, as black boxes of the reference
EQ_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32
EQ_LIBS = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
            OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
            $(KIT_LIB)/asap7sc7p5t_$(group))) $(foreach macro,$(EQ_MACROS),$(KIT_LIB)/$(macro).lib)
$(BUILD)/equivalence/pass: $(BUILD)/final/iue.v $(BUILD)/synth/files.f tools/eqcheck.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	echo "Equivalence: reference from the RTL without scan_out"
	$(SYNTH_TOOL) ref --top iue $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach macro,$(EQ_MACROS),--blackbox $(macro)) \
	    --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $$(cat $(BUILD)/synth/files.f)
	echo "Equivalence: routed netlist without scan_out"
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out,\s*//; s/^(\s*)output \[15:0\] scan_out;/$$1wire [15:0] scan_out;/m' \
	    $(BUILD)/final/iue.v > $(EQ_DIR)/in/net.v
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	printf "liberty_files: [%s]\n" "$$(echo $(EQ_LIBS) | sed 's/ /, /g')" >> $(EQ_DIR)/job.yaml
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml
	touch $@
