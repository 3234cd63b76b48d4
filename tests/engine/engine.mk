# Engine tests

ENGINE_BUILD ?= build/engine
ENGINE_JOBS ?= 4
ENGINE_ROM_LANES ?= 4 8
ENGINE_RANDOM_LANES ?= 4 8 10
ENGINE_RANDOM_SEEDS ?= 100
ENGINE_TOP_LANES ?= 4 8
ENGINE_TOP_SEEDS ?= 12
ENGINE_CASE_LANES ?= 8
ENGINE_CASES ?= $(notdir $(patsubst %/,%,$(dir $(wildcard tests/cases/*/expected.hex))))
ENGINE_SCENES ?= full:2 partial:1 pivot_fail:3 nan:2 feature_pivot_fail:1
ENGINE_ROM ?= rtl/iue_ucode_rom.sv
ENGINE_SKIP ?= rtl/iue_ucode_skip.sv
ENGINE_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ENGINE_MODEL_SOURCES := model/iue_isa.c model/iue_gen.c model/iue_fp.c model/iue_scene.c model/iue_packet.c
ENGINE_MODEL_HEADERS := $(wildcard model/*.h)
ENGINE_RTL := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv rtl/iue_bank_split.sv rtl/iue_lane.sv rtl/iue_xbar.sv \
	rtl/iue_frontend.sv rtl/iue_seq.sv rtl/iue_engine.sv rtl/iue_fma.sv rtl/iue_rcp.sv rtl/iue_rcp_table.sv \
	rtl/iue_clock_gate.sv $(wildcard rtl/iue_sram_*.sv)
ENGINE_TOP_RTL := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv $(filter-out rtl/iue_pkg.sv rtl/iue_engine_pkg.sv \
	rtl/iue_ucode_rom.sv rtl/iue_ucode_skip.sv,$(wildcard rtl/*.sv))
ENGINE_CELLS := $(wildcard tb/macros/fakeram*.v) $(firstword $(wildcard tb/macros/ICGx1_ASAP7_75t_R.v) \
	tests/engine/models/ICGx1_ASAP7_75t_R.v)
ENGINE_HARNESS := tests/engine/iue_engine_harness.sv tests/engine/engine_test.cpp tests/engine/random_program.cpp \
	tests/engine/random_program.h
ENGINE_VERILATOR := verilator --cc --exe --build -j $(ENGINE_JOBS) -O2 --assert --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module iue_engine_harness

ENGINE_TESTS := skip-table \
	$(foreach lanes,$(ENGINE_ROM_LANES),$(foreach scene,$(ENGINE_SCENES),rom-$(lanes)-$(subst :,-,$(scene)))) \
	rom-8-full-4-zero $(foreach lanes,$(ENGINE_RANDOM_LANES),random-$(lanes)) \
	$(foreach lanes,$(ENGINE_TOP_LANES),top-$(lanes)) \
	$(foreach lanes,$(ENGINE_CASE_LANES),$(foreach name,$(ENGINE_CASES),case-$(lanes)-$(name))) bad-model stream-overlap

.PHONY: engine-tests engine-test-% engine-skip

# Run every test, count the outcomes and fail if any test failed or could not run
engine-tests:
	@passed=0; failed=0; \
	for test in $(ENGINE_TESTS); do \
	  echo "engine: $$test"; \
	  if $(MAKE) --no-print-directory -f $(ENGINE_MAKEFILE) engine-test-$$test; then \
	    passed=$$((passed + 1)); \
	    echo "engine: $$test passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "engine: $$test FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Check that the committed skip table is what the generator writes
engine-test-skip-table: $(ENGINE_BUILD)/gen_ucode_skip
	$(ENGINE_BUILD)/gen_ucode_skip $(ENGINE_BUILD)/iue_ucode_skip.sv
	diff $(ENGINE_SKIP) $(ENGINE_BUILD)/iue_ucode_skip.sv

# Generated microprogram on a scene: rom-LANES-SCENE-ITERATIONS, with -zero for memories that start at zero
engine-test-rom-%:
	@set -e; \
	set -- $(subst -, ,$*); \
	fill=""; \
	if [ "$$4" = zero ]; then fill="--zero-fill"; fi; \
	$(MAKE) --no-print-directory -f $(ENGINE_MAKEFILE) $(ENGINE_BUILD)/rom-$$1/engine_test; \
	$(ENGINE_BUILD)/rom-$$1/engine_test --scene $$2 --iterations $$3 $$fill

# Random programs against the model: random-LANES
engine-test-random-%: $(ENGINE_BUILD)/program-%/engine_test
	@failed=0; \
	for seed in $$(seq 1 $(ENGINE_RANDOM_SEEDS)); do \
	  if ! $(ENGINE_BUILD)/program-$*/engine_test --random --seed $$seed --iterations $$((seed % 4 + 1)) \
	      --folder $(ENGINE_BUILD)/programs > $(ENGINE_BUILD)/program-$*/seed_$$seed.log 2>&1; then \
	    failed=$$((failed + 1)); \
	    echo "engine: random program $$seed on $* lanes failed, see $(ENGINE_BUILD)/program-$*/seed_$$seed.log"; \
	  fi; \
	done; \
	echo "engine: $(ENGINE_RANDOM_SEEDS) random programs on $* lanes, $$failed failed"; \
	test $$failed -eq 0

# Random programs in the top, with the window through the input stream and the output packet compared: top-LANES
engine-test-top-%: $(ENGINE_BUILD)/top-%/top_test
	@failed=0; \
	for seed in $$(seq 1 $(ENGINE_TOP_SEEDS)); do \
	  if ! $(ENGINE_BUILD)/top-$*/top_test --random --seed $$seed --iterations $$((seed % 4 + 1)) \
	      --folder $(ENGINE_BUILD)/programs > $(ENGINE_BUILD)/top-$*/seed_$$seed.log 2>&1; then \
	    failed=$$((failed + 1)); \
	    echo "engine: top with random program $$seed on $* lanes failed, see $(ENGINE_BUILD)/top-$*/seed_$$seed.log"; \
	  fi; \
	done; \
	echo "engine: $(ENGINE_TOP_SEEDS) windows through the top on $* lanes, $$failed failed"; \
	test $$failed -eq 0

# A case of the model through the streams of the top with the generated microprogram: case-LANES-NAME
engine-test-case-%:
	@set -e; \
	lanes=$$(echo $* | cut -d- -f1); \
	name=$$(echo $* | cut -d- -f2-); \
	$(MAKE) --no-print-directory -f $(ENGINE_MAKEFILE) $(ENGINE_BUILD)/top-rom-$$lanes/top_test; \
	$(ENGINE_BUILD)/top-rom-$$lanes/top_test --case tests/cases/$$name

# The comparison must fail when the model's memory is spoilt
engine-test-bad-model: $(ENGINE_BUILD)/rom-8/engine_test
	@if $(ENGINE_BUILD)/rom-8/engine_test --scene full --iterations 1 --break-model > $(ENGINE_BUILD)/bad_model.log 2>&1; then \
	  echo "engine: a spoilt model memory was not noticed"; \
	  exit 1; \
	fi; \
	grep "Hessian word 0 value 0" $(ENGINE_BUILD)/bad_model.log

# Stream writes during a run must trip the memory port assertions
engine-test-stream-overlap: $(ENGINE_BUILD)/rom-8/engine_test
	@if $(ENGINE_BUILD)/rom-8/engine_test --scene full --iterations 1 --stream-during-run > $(ENGINE_BUILD)/overlap.log 2>&1; then \
	  echo "engine: stream writes during a run were not noticed"; \
	  exit 1; \
	fi; \
	grep "Assertion failed" $(ENGINE_BUILD)/overlap.log

# Regenerate the skip table after the microprogram changes
engine-skip: $(ENGINE_BUILD)/gen_ucode_skip
	$(ENGINE_BUILD)/gen_ucode_skip rtl/iue_ucode_skip.sv

$(ENGINE_BUILD)/gen_ucode_skip: scripts/gen_ucode_skip.c $(ENGINE_MODEL_SOURCES) $(ENGINE_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	gcc -std=c99 -O2 -Imodel scripts/gen_ucode_skip.c model/iue_isa.c model/iue_gen.c model/iue_fp.c -lm -o $@

$(ENGINE_BUILD)/model/libiue_model.a: $(ENGINE_MODEL_SOURCES) $(ENGINE_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	for source in $(ENGINE_MODEL_SOURCES); do \
	  gcc -std=c99 -O2 -Imodel -c $$source -o $(dir $@)$$(basename $$source .c).o || exit 1; \
	done
	ar rcs $@ $(addprefix $(dir $@),$(notdir $(ENGINE_MODEL_SOURCES:.c=.o)))

# Harness with the generated microprogram
$(ENGINE_BUILD)/rom-%/engine_test: $(ENGINE_RTL) $(ENGINE_ROM) $(ENGINE_SKIP) $(ENGINE_CELLS) \
		$(ENGINE_HARNESS) $(ENGINE_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(ENGINE_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model) -I$(abspath tests/engine)" \
	  -LDFLAGS "$(abspath $(ENGINE_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE_BUILD)/rom-$*/obj -o engine_test \
	  $(ENGINE_RTL) $(ENGINE_ROM) $(ENGINE_SKIP) $(ENGINE_CELLS) $(filter-out %.h,$(ENGINE_HARNESS))
	cp $(ENGINE_BUILD)/rom-$*/obj/engine_test $@

# Top with a microprogram read from a file
# Memories start at zero here, as in the model, because the streams load only part of them.
$(ENGINE_BUILD)/top-%/top_test: $(ENGINE_TOP_RTL) tests/engine/program/iue_ucode_rom.sv \
		tests/engine/program/iue_ucode_skip.sv $(ENGINE_CELLS) tests/engine/top_test.cpp tests/engine/random_program.cpp \
		tests/engine/random_program.h $(ENGINE_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	verilator --cc --exe --build -j $(ENGINE_JOBS) -O2 --assert --x-assign fast --x-initial fast -Wno-fatal -Wno-lint \
	  -Wno-style --top-module iue +define+IUE_LANES=$* \
	  -CFLAGS "-O1 -DLANES=$* -I$(abspath model) -I$(abspath tests/engine)" \
	  -LDFLAGS "$(abspath $(ENGINE_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE_BUILD)/top-$*/obj -o top_test \
	  $(ENGINE_TOP_RTL) tests/engine/program/iue_ucode_rom.sv tests/engine/program/iue_ucode_skip.sv $(ENGINE_CELLS) \
	  tests/engine/top_test.cpp tests/engine/random_program.cpp
	cp $(ENGINE_BUILD)/top-$*/obj/top_test $@

# Top with the generated microprogram
$(ENGINE_BUILD)/top-rom-%/top_test: $(ENGINE_TOP_RTL) $(ENGINE_ROM) $(ENGINE_SKIP) $(ENGINE_CELLS) \
		tests/engine/top_test.cpp tests/engine/random_program.cpp tests/engine/random_program.h \
		$(ENGINE_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	verilator --cc --exe --build -j $(ENGINE_JOBS) -O2 --assert --x-assign unique --x-initial unique -Wno-fatal -Wno-lint \
	  -Wno-style --top-module iue +define+IUE_LANES=$* \
	  -CFLAGS "-O1 -DLANES=$* -I$(abspath model) -I$(abspath tests/engine)" \
	  -LDFLAGS "$(abspath $(ENGINE_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE_BUILD)/top-rom-$*/obj -o top_test \
	  $(ENGINE_TOP_RTL) $(ENGINE_ROM) $(ENGINE_SKIP) $(ENGINE_CELLS) tests/engine/top_test.cpp tests/engine/random_program.cpp
	cp $(ENGINE_BUILD)/top-rom-$*/obj/top_test $@

# Harness with a microprogram read from a file
$(ENGINE_BUILD)/program-%/engine_test: $(ENGINE_RTL) tests/engine/program/iue_ucode_rom.sv \
		tests/engine/program/iue_ucode_skip.sv $(ENGINE_CELLS) $(ENGINE_HARNESS) $(ENGINE_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(ENGINE_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model) -I$(abspath tests/engine)" \
	  -LDFLAGS "$(abspath $(ENGINE_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE_BUILD)/program-$*/obj -o engine_test \
	  $(ENGINE_RTL) tests/engine/program/iue_ucode_rom.sv tests/engine/program/iue_ucode_skip.sv $(ENGINE_CELLS) \
	  $(filter-out %.h,$(ENGINE_HARNESS))
	cp $(ENGINE_BUILD)/program-$*/obj/engine_test $@
