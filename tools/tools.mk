# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy

# Synthesis: script, output folder, file list, constraints, threads
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: one Tcl script a stage
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(NUM_THREADS)

# Timer settings that flow/views.tcl sources before it writes the models
PNR_VIEW_SETTINGS := tools/views_timing.tcl

# Simulation
SIM_RUN = $(SIM_TOOL) sim

# Four-state simulation of a bench top, and a two-state one from a random start of seed $(1)
SIM_FOURSTATE = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --top
SIM_RANDOM_START = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --two-state=random:$(1) --two-state-module iue --top

# Tool versions for the records
tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL); do $$tool --version; done

# Trial synthesis of the engine-2 streamer alone at STREAMER_LANES lanes
STREAMER_LANES ?= 4
STREAMER_SYNTH := build/synth_streamer/lanes-$(STREAMER_LANES)

.PHONY: synth-streamer
synth-streamer:
	@mkdir -p $(STREAMER_SYNTH)
	$(SYNTH_TOOL) tools/synth_streamer.tcl $(STREAMER_SYNTH) $(STREAMER_LANES) $(SYNTH_THREADS) > $(STREAMER_SYNTH)/log.txt 2>&1
	@grep -h "FLOW-040" $(STREAMER_SYNTH)/log.txt
	@grep -h "^cells\|^registers\|^area\|^worst" $(STREAMER_SYNTH)/results.txt
	@grep -h -m 1 "^Endpoint" $(STREAMER_SYNTH)/paths_internal.txt

# Trial synthesis of the engine alone at ENGINE_SYNTH_LANES lanes
ENGINE_SYNTH_LANES ?= 4
ENGINE_SYNTH_DIR := build/synth_engine/lanes-$(ENGINE_SYNTH_LANES)

.PHONY: synth-engine
synth-engine:
	@mkdir -p $(ENGINE_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth_engine.tcl $(ENGINE_SYNTH_DIR) $(ENGINE_SYNTH_LANES) $(SYNTH_THREADS) \
	  > $(ENGINE_SYNTH_DIR)/log.txt 2>&1
	@grep -h "FLOW-040" $(ENGINE_SYNTH_DIR)/log.txt
	@grep -h "^cells\|^registers\|^area\|^worst\|^total" $(ENGINE_SYNTH_DIR)/results.txt
	@grep -h -m 1 "^Endpoint" $(ENGINE_SYNTH_DIR)/endpoints.txt
