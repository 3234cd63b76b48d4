# Engine tests

ENGINE2_BUILD ?= build/engine2
ENGINE2_JOBS ?= 4
ENGINE2_ROM_LANES ?= 4 8
ENGINE2_RANDOM_LANES ?= 4 8 10
ENGINE2_RANDOM_SEEDS ?= 100
ENGINE2_SCENES ?= full:2 partial:1 pivot_fail:3 nan:2 feature_pivot_fail:1
ENGINE2_NAN_IDLE_LANES ?= 5 6 7 9 10
ENGINE2_NAN_ALL_LANES ?= 4 5 6 7 8 9 10
ENGINE2_AFTER_STOP_LANES ?= 4 8 10
ENGINE2_ROM := rtl/iue_ucode_rom.sv
ENGINE2_SKIP := rtl/iue_ucode_skip.sv
ENGINE2_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ENGINE2_MODEL_SOURCES := model/iue_isa.c model/iue_gen.c model/iue_fp.c model/iue_scene.c model/iue_packet.c \
	model/iue_stream.c
ENGINE2_MODEL_HEADERS := $(wildcard model/*.h)
ENGINE2_RTL := rtl/iue_pkg.sv rtl/iue_engine_pkg.sv rtl/iue_bank_split.sv rtl/iue_lane.sv rtl/iue_xbar.sv \
	rtl/iue_frontend.sv rtl/iue_seq.sv rtl/iue_engine.sv rtl/iue_stream_table.sv rtl/iue_streamer.sv rtl/iue_fma.sv rtl/iue_rcp.sv rtl/iue_rcp_table.sv rtl/iue_clock_gate.sv \
	$(wildcard rtl/iue_sram_*.sv)
ENGINE2_CELLS := $(wildcard tb/macros/fakeram*.v) $(firstword $(wildcard tb/macros/ICGx1_ASAP7_75t_R.v) \
	tests/engine/models/ICGx1_ASAP7_75t_R.v)
ENGINE2_HARNESS := tests/engine2/iue_engine_harness.sv tests/engine2/engine2_test.cpp \
	tests/engine2/random_program2.cpp tests/engine2/random_program2.h
ENGINE2_VERILATOR := verilator --cc --exe --build -j $(ENGINE2_JOBS) -O2 --assert --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module iue_engine_harness

ENGINE2_TESTS := generated $(foreach lanes,$(ENGINE2_RANDOM_LANES),random-$(lanes) stream-loop-$(lanes)) \
	spoilt-memory spoilt-skew spoilt-rcp spoilt-rom spoilt-bcw spoilt-gate spoilt-fetch-hold spoilt-skip-482 \
	$(foreach lanes,$(ENGINE2_ROM_LANES),$(foreach scene,$(ENGINE2_SCENES),rom-$(lanes)-$(subst :,-,$(scene)))) \
	rom-10-full-1 reset-4-1-0 reset-4-3-37 reset-4-66-500 reset-8-64-1937 stream-overlap \
	$(foreach lanes,$(ENGINE2_NAN_IDLE_LANES),nan-$(lanes)-idle) $(foreach lanes,$(ENGINE2_NAN_ALL_LANES),nan-$(lanes)-all) \
	spoilt-nan $(foreach lanes,$(ENGINE2_AFTER_STOP_LANES),after-stop-$(lanes))

.PHONY: engine-tests engine-test-%
.SECONDARY: $(foreach lanes,4 5 6 7 8 9 10,$(ENGINE2_BUILD)/program-$(lanes)/engine2_test $(ENGINE2_BUILD)/rom-$(lanes)/engine2_test \
	$(ENGINE2_BUILD)/gate-$(lanes)/engine2_test $(ENGINE2_BUILD)/bcw-$(lanes)/engine2_test \
	$(ENGINE2_BUILD)/hold-$(lanes)/engine2_test $(ENGINE2_BUILD)/skip-$(lanes)/engine2_test)

# Run every test, count the outcomes and fail if any test failed or could not run
engine-tests:
	@passed=0; failed=0; \
	for test in $(ENGINE2_TESTS); do \
	  echo "engine: $$test"; \
	  if $(MAKE) --no-print-directory -f $(ENGINE2_MAKEFILE) engine-test-$$test; then \
	    passed=$$((passed + 1)); \
	    echo "engine: $$test passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "engine: $$test FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed ROM and skip table must be what the generator writes now
engine-test-generated: $(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/gen_ucode_skip
	$(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/check_rom.sv > $(ENGINE2_BUILD)/check_rom.log
	$(ENGINE2_BUILD)/gen_ucode_skip $(ENGINE2_BUILD)/check_skip.sv
	cmp $(ENGINE2_BUILD)/check_rom.sv $(ENGINE2_ROM)
	cmp $(ENGINE2_BUILD)/check_skip.sv $(ENGINE2_SKIP)
	@grep -c "word = 139'h" $(ENGINE2_ROM) | sed 's/^/engine: 139-bit words in the ROM: /'

# Random programs against the model: random-LANES
engine-test-random-%: $(ENGINE2_BUILD)/program-%/engine2_test
	@failed=0; \
	rm -f $(ENGINE2_BUILD)/program-$*/seed_*.log; \
	for seed in $$(seq 1 $(ENGINE2_RANDOM_SEEDS)); do \
	  if ! $(ENGINE2_BUILD)/program-$*/engine2_test --random --seed $$seed --iterations $$((seed % 4 + 1)) \
	      --folder $(ENGINE2_BUILD)/programs > $(ENGINE2_BUILD)/program-$*/seed_$$seed.log 2>&1; then \
	    failed=$$((failed + 1)); \
	    echo "engine: random program $$seed on $* lanes failed, see $(ENGINE2_BUILD)/program-$*/seed_$$seed.log"; \
	  fi; \
	  if [ $$((seed % 25)) -eq 0 ]; then echo "engine: $$seed random programs on $* lanes run"; fi; \
	done; \
	echo "engine: $(ENGINE2_RANDOM_SEEDS) random programs on $* lanes, $$failed failed"; \
	cat $(ENGINE2_BUILD)/program-$*/seed_*.log | awk '/features:/ { for (i = 1; i <= 5; i++) total[i] += $$(3 * i) } \
	  END { printf "engine: features on $* lanes: %d upper entries, %d skewed predicates, %d lane reciprocals, ", \
	  total[1], total[2], total[3]; printf "%d split loads, %d split stores\n", total[4], total[5]; \
	  for (i = 1; i <= 5; i++) if (total[i] == 0) { print "engine: a feature was never drawn"; exit 1 } }' && \
	test $$failed -eq 0

# Random programs with a loop end fetched under the hold of a STREAM word: stream-loop-LANES
ENGINE2_STREAM_LOOP_SEEDS ?= 12
engine-test-stream-loop-%: $(ENGINE2_BUILD)/program-%/engine2_test
	@failed=0; \
	for seed in $$(seq 1 $(ENGINE2_STREAM_LOOP_SEEDS)); do \
	  log=$(ENGINE2_BUILD)/program-$*/stream_loop_$$seed.log; \
	  if ! $(ENGINE2_BUILD)/program-$*/engine2_test --random --stream-loop --seed $$seed --iterations $$((seed % 4 + 1)) \
	      --folder $(ENGINE2_BUILD)/stream_programs > $$log 2>&1; then \
	    failed=$$((failed + 1)); \
	    echo "engine: stream loop program $$seed on $* lanes failed, see $$log"; \
	  fi; \
	done; \
	grep -h "loop ends straight after\|loop issues" $(ENGINE2_BUILD)/program-$*/stream_loop_1.log; \
	reached=$$(grep -l "^engine2_test: stream 1," $(ENGINE2_BUILD)/program-$*/stream_loop_*.log | wc -l); \
	echo "engine: $(ENGINE2_STREAM_LOOP_SEEDS) stream loop programs on $* lanes, $$failed failed, $$reached reached a STREAM"; \
	test $$failed -eq 0 && test $$reached -gt 0

# A model that runs another program, or a spoilt memory, must be reported
ENGINE2_SPOIL_SEED ?= 5
engine-test-spoilt-%: $(ENGINE2_BUILD)/program-4/engine2_test
	@if $(ENGINE2_BUILD)/program-4/engine2_test --random --seed $(ENGINE2_SPOIL_SEED) --iterations 2 --spoil $* \
	    --folder $(ENGINE2_BUILD)/programs > $(ENGINE2_BUILD)/spoilt_$*.log 2>&1; then \
	  echo "engine: a model spoilt in $* was not noticed"; \
	  exit 1; \
	fi; \
	grep -m 3 "model .*RTL" $(ENGINE2_BUILD)/spoilt_$*.log

# The generated program on a scene against a model whose memory is spoilt
engine-test-spoilt-rom: $(ENGINE2_BUILD)/rom-4/engine2_test
	@if $(ENGINE2_BUILD)/rom-4/engine2_test --scene full --iterations 1 --break-model \
	    > $(ENGINE2_BUILD)/spoilt_rom.log 2>&1; then \
	  echo "engine: a spoilt model memory was not noticed"; \
	  exit 1; \
	fi; \
	grep "Hessian word 0 value 0" $(ENGINE2_BUILD)/spoilt_rom.log

# The generated program with a streamer that names a wrong bcw entry ahead of each gradient FMA
engine-test-spoilt-bcw: $(ENGINE2_BUILD)/bcw-4/engine2_test
	@if $(ENGINE2_BUILD)/bcw-4/engine2_test --scene full --iterations 1 > $(ENGINE2_BUILD)/spoilt_bcw.log 2>&1; then \
	  echo "engine: a wrong bcw entry was not noticed"; \
	  exit 1; \
	fi; \
	grep -m 3 "model .*RTL" $(ENGINE2_BUILD)/spoilt_bcw.log; \
	grep "unlike the model\|differences" $(ENGINE2_BUILD)/spoilt_bcw.log

# The generated program with lanes whose clock gate does not wait for their reciprocal results
engine-test-spoilt-gate: $(ENGINE2_BUILD)/gate-4/engine2_test
	@if $(ENGINE2_BUILD)/gate-4/engine2_test --scene full --iterations 1 > $(ENGINE2_BUILD)/spoilt_gate.log 2>&1; then \
	  echo "engine: lanes that lose their reciprocal results were not noticed"; \
	  exit 1; \
	fi; \
	grep -m 3 "model .*RTL" $(ENGINE2_BUILD)/spoilt_gate.log; \
	grep "differences" $(ENGINE2_BUILD)/spoilt_gate.log

# Random programs on a sequencer that takes a loop end while the fetch is held
engine-test-spoilt-fetch-hold: $(ENGINE2_BUILD)/hold-4/engine2_test
	@if $(ENGINE2_BUILD)/hold-4/engine2_test --random --stream-loop --seed $(ENGINE2_SPOIL_SEED) --iterations 2 \
	    --folder $(ENGINE2_BUILD)/stream_programs > $(ENGINE2_BUILD)/spoilt_fetch_hold.log 2>&1; then \
	  echo "engine: a loop end taken under the fetch hold was not noticed"; \
	  exit 1; \
	fi; \
	grep -m 3 "model .*RTL\|no done\|could not be followed" $(ENGINE2_BUILD)/spoilt_fetch_hold.log

# The generated program with no skip address for the loop at word 482, whose count is never zero
engine-test-spoilt-skip-482: $(ENGINE2_BUILD)/skip-4/engine2_test
	@if $(ENGINE2_BUILD)/skip-4/engine2_test --scene full --iterations 1 > $(ENGINE2_BUILD)/spoilt_skip_482.log 2>&1; then \
	  echo "engine: a missing skip address was not noticed"; \
	  exit 1; \
	fi; \
	grep -m 3 "skip address" $(ENGINE2_BUILD)/spoilt_skip_482.log

# A core reset inside a stream, then the window again: reset-LANES-STREAM-MICRO, with the reset in the cycle of
# micro-operation MICRO of stream STREAM
engine-test-reset-%:
	@set -e; \
	set -- $(subst -, ,$*); \
	$(MAKE) --no-print-directory -f $(ENGINE2_MAKEFILE) $(ENGINE2_BUILD)/rom-$$1/engine2_test; \
	$(ENGINE2_BUILD)/rom-$$1/engine2_test --scene full --iterations 1 --reset-in-stream $$2 $$3 \
	  > $(ENGINE2_BUILD)/reset-$*.log 2>&1 || { tail -n 20 $(ENGINE2_BUILD)/reset-$*.log; exit 1; }; \
	grep "stream $$2,\|core reset\|RTL code\|of the streamer\|differences" $(ENGINE2_BUILD)/reset-$*.log

# Stream writes during a run must trip the memory port assertions
engine-test-stream-overlap: $(ENGINE2_BUILD)/rom-4/engine2_test
	@if $(ENGINE2_BUILD)/rom-4/engine2_test --scene full --iterations 1 --stream-during-run \
	    > $(ENGINE2_BUILD)/overlap.log 2>&1; then \
	  echo "engine: stream writes during a run were not noticed"; \
	  exit 1; \
	fi; \
	grep -m 1 "Assertion failed" $(ENGINE2_BUILD)/overlap.log

# The window over two iterations with NaN in the register files at the start: nan-LANES-idle for the lanes that
# streams leave off, nan-LANES-all for every lane
engine-test-nan-%:
	@set -e; \
	set -- $(subst -, ,$*); \
	$(MAKE) --no-print-directory -f $(ENGINE2_MAKEFILE) $(ENGINE2_BUILD)/rom-$$1/engine2_test; \
	$(ENGINE2_BUILD)/rom-$$1/engine2_test --scene full --iterations 2 --nan-lanes $$2 > $(ENGINE2_BUILD)/nan-$*.log 2>&1 \
	  || { tail -n 20 $(ENGINE2_BUILD)/nan-$*.log; exit 1; }; \
	grep "NaN in\|loads its mask\|masks taken\|RTL code\|of the streamer\|differences" $(ENGINE2_BUILD)/nan-$*.log

# NaN over every entry of lane 0 inside the first stream, where the stream still reads them, must be noticed
engine-test-spoilt-nan: $(ENGINE2_BUILD)/rom-10/engine2_test
	@if $(ENGINE2_BUILD)/rom-10/engine2_test --scene full --iterations 1 --nan-lanes idle --poison 1 40 \
	    > $(ENGINE2_BUILD)/spoilt_nan.log 2>&1; then \
	  echo "engine: NaN over entries that a stream reads was not noticed"; \
	  exit 1; \
	fi; \
	grep "NaN into\|result code\|differences" $(ENGINE2_BUILD)/spoilt_nan.log

# Windows stopped by a failed feature pivot until one leaves a store in the instruction register, then the full
# window without a core reset, which must complete as in the model: after-stop-LANES
engine-test-after-stop-%: $(ENGINE2_BUILD)/rom-%/engine2_test
	@$(ENGINE2_BUILD)/rom-$*/engine2_test --after-stop --iterations 1 > $(ENGINE2_BUILD)/after-stop-$*.log 2>&1 \
	  || { grep -v "^engine2_test: stream [0-9]\| word [0-9]* value " $(ENGINE2_BUILD)/after-stop-$*.log | tail -n 20; \
	       exit 1; }
	@grep "in the instruction register\|stopped runs\|RTL code\|of the streamer\|differences" \
	  $(ENGINE2_BUILD)/after-stop-$*.log

# Four-state runs from every register unknown, each with a core reset inside a stream and the window again: a
# short program with two streams at 4 lanes, the same with the streamer kept out of the reset, which must fail, and
# the generated program on the full window at 4, 8 and 10 lanes. A run that ends without its verdict line counts as
# failed.
ENGINE2_FOURSTATE := $(ENGINE2_BUILD)/fourstate
ENGINE2_FOURSTATE_WINDOW_LANES ?= 4 8 10
ENGINE2_FOURSTATE_RUNS ?= short keep-streamer $(foreach lanes,$(ENGINE2_FOURSTATE_WINDOW_LANES),window-$(lanes))
ENGINE2_FOURSTATE_SHORT_RESET ?= 1 78
ENGINE2_FOURSTATE_RESET_4 ?= 3 37
ENGINE2_FOURSTATE_RESET_8 ?= 64 1937
ENGINE2_FOURSTATE_RESET_10 ?= 66 500
ENGINE2_FOURSTATE_BENCH := $(ENGINE2_CELLS) tests/engine2/iue_engine_harness.sv tests/engine2/iue_engine_fourstate.sv
ENGINE2_FOURSTATE_SHORT_FILES := $(ENGINE2_RTL) tests/engine2/program/iue_ucode_rom.sv \
	tests/engine2/program/iue_ucode_skip.sv $(ENGINE2_FOURSTATE_BENCH)
ENGINE2_FOURSTATE_WINDOW_FILES := $(ENGINE2_RTL) $(ENGINE2_ROM) $(ENGINE2_SKIP) $(ENGINE2_FOURSTATE_BENCH)

.PHONY: engine-fourstate
engine-fourstate: $(ENGINE2_BUILD)/program-4/engine2_test \
		$(foreach lanes,$(ENGINE2_FOURSTATE_WINDOW_LANES),$(ENGINE2_BUILD)/rom-$(lanes)/engine2_test)
	@test -n "$(SIM_FOURSTATE)" || { echo "engine-fourstate: SIM_FOURSTATE is not set"; exit 1; }
	@mkdir -p $(ENGINE2_FOURSTATE)
	@echo "engine-fourstate: the cases in two-state simulation"
	@$(ENGINE2_BUILD)/program-4/engine2_test --stream-case --iterations 1 \
	  --reset-in-stream $(ENGINE2_FOURSTATE_SHORT_RESET) --folder $(ENGINE2_FOURSTATE) \
	  --case $(ENGINE2_FOURSTATE)/stream_4 > $(ENGINE2_FOURSTATE)/short_case.log 2>&1 \
	  || { tail -n 20 $(ENGINE2_FOURSTATE)/short_case.log; exit 1; }
	@grep "of the program\|model code\|core reset\|RTL code\|of the streamer\|differences" \
	  $(ENGINE2_FOURSTATE)/short_case.log
	@$(foreach lanes,$(ENGINE2_FOURSTATE_WINDOW_LANES), \
	  $(ENGINE2_BUILD)/rom-$(lanes)/engine2_test --scene full --iterations 1 \
	    --reset-in-stream $(ENGINE2_FOURSTATE_RESET_$(lanes)) --case $(ENGINE2_FOURSTATE)/window_$(lanes) \
	    > $(ENGINE2_FOURSTATE)/window_$(lanes)_case.log 2>&1 \
	    || { tail -n 20 $(ENGINE2_FOURSTATE)/window_$(lanes)_case.log; exit 1; }; \
	  grep "model code\|core reset\|RTL code\|of the streamer\|differences" \
	    $(ENGINE2_FOURSTATE)/window_$(lanes)_case.log;)
	@passed=0; failed=0; \
	for run in $(ENGINE2_FOURSTATE_RUNS); do \
	  log=$(ENGINE2_FOURSTATE)/$$run.log; \
	  case $$run in \
	    short) expected=pass; files="$(ENGINE2_FOURSTATE_SHORT_FILES)"; \
	      plusargs="+program=$(ENGINE2_FOURSTATE)/stream_4 +case=$(ENGINE2_FOURSTATE)/stream_4";; \
	    keep-streamer) expected=fail; files="$(ENGINE2_FOURSTATE_SHORT_FILES)"; \
	      plusargs="+program=$(ENGINE2_FOURSTATE)/stream_4 +case=$(ENGINE2_FOURSTATE)/stream_4 +keep_streamer";; \
	    window-*) expected=pass; files="+define+IUE_LANES=$${run#window-} $(ENGINE2_FOURSTATE_WINDOW_FILES)"; \
	      plusargs="+case=$(ENGINE2_FOURSTATE)/window_$${run#window-}";; \
	    *) echo "engine-fourstate: unknown run $$run"; failed=$$((failed + 1)); continue;; \
	  esac; \
	  echo "engine-fourstate: $$run in the four-state simulator"; \
	  start=$$(date +%s); \
	  $(SIM_FOURSTATE) iue_engine_fourstate $$files $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep "^engine four-state" $$log; \
	  grep -m 5 "^ERROR" $$log; \
	  if ! grep -q '^FOURSTATE \(PASS\|FAIL\)$$' $$log; then outcome="no verdict (exit $$status)"; \
	  elif [ $$status -eq 0 ] && grep -q '^FOURSTATE PASS$$' $$log; then outcome=pass; \
	  else outcome=fail; fi; \
	  if [ "$$outcome" = $$expected ]; then \
	    passed=$$((passed + 1)); echo "engine-fourstate: $$run gave $$outcome as it must ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "engine-fourstate: $$run gave $$outcome, not $$expected ($$seconds s), see $$log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Generated program on a scene: rom-LANES-SCENE-ITERATIONS
engine-test-rom-%:
	@set -e; \
	set -- $(subst -, ,$*); \
	$(MAKE) --no-print-directory -f $(ENGINE2_MAKEFILE) $(ENGINE2_BUILD)/rom-$$1/engine2_test; \
	$(ENGINE2_BUILD)/rom-$$1/engine2_test --scene $$2 --iterations $$3 > $(ENGINE2_BUILD)/rom-$*.log 2>&1 \
	  || { tail -n 20 $(ENGINE2_BUILD)/rom-$*.log; exit 1; }; \
	grep "model code\|RTL code\|stream accesses\|of the streamer\|loop issues\|differences" $(ENGINE2_BUILD)/rom-$*.log

$(ENGINE2_BUILD)/iue_rom: model/iue_rom.c model/iue_isa.c model/iue_gen.c model/iue_fp.c $(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	gcc -O2 -std=c99 -Wall -Wextra -ffp-contract=off -Imodel -o $@ model/iue_rom.c model/iue_isa.c model/iue_gen.c \
	  model/iue_fp.c -lm

$(ENGINE2_BUILD)/gen_ucode_skip: scripts/gen_ucode_skip.c model/iue_isa.c model/iue_gen.c model/iue_fp.c \
		$(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	gcc -std=c99 -O2 -Imodel scripts/gen_ucode_skip.c model/iue_isa.c model/iue_gen.c model/iue_fp.c -lm -o $@

$(ENGINE2_BUILD)/model/libiue_model.a: $(ENGINE2_MODEL_SOURCES) $(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	for source in $(ENGINE2_MODEL_SOURCES); do \
	  gcc -std=c99 -O2 -ffp-contract=off -Imodel -c $$source -o $(dir $@)$$(basename $$source .c).o || exit 1; \
	done
	ar rcs $@ $(addprefix $(dir $@),$(notdir $(ENGINE2_MODEL_SOURCES:.c=.o)))

# Build a harness: folder, lanes, RTL files
define engine2_harness
	mkdir -p $(ENGINE2_BUILD)/$(1)/obj
	$(ENGINE2_VERILATOR) -GLANES=$(2) -CFLAGS "-O1 -DLANES=$(2) -I$(abspath model) -I$(abspath tests/engine2)" \
	  -LDFLAGS "$(abspath $(ENGINE2_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE2_BUILD)/$(1)/obj -o engine2_test \
	  $(3) $(ENGINE2_CELLS) $(filter-out %.h,$(ENGINE2_HARNESS)) \
	  > $(ENGINE2_BUILD)/$(1)/build.log 2>&1 || { tail -n 30 $(ENGINE2_BUILD)/$(1)/build.log; exit 1; }
	cp $(ENGINE2_BUILD)/$(1)/obj/engine2_test $(ENGINE2_BUILD)/$(1)/engine2_test
endef

# Harness with the generated microprogram
$(ENGINE2_BUILD)/rom-%/engine2_test: $(ENGINE2_RTL) $(ENGINE2_ROM) $(ENGINE2_SKIP) $(ENGINE2_CELLS) \
		$(ENGINE2_HARNESS) $(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,rom-$*,$*,$(ENGINE2_RTL) $(ENGINE2_ROM) $(ENGINE2_SKIP))

# Harness with a microprogram read from a file
$(ENGINE2_BUILD)/program-%/engine2_test: $(ENGINE2_RTL) tests/engine2/program/iue_ucode_rom.sv \
		tests/engine2/program/iue_ucode_skip.sv $(ENGINE2_CELLS) $(ENGINE2_HARNESS) \
		$(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,program-$*,$*,$(ENGINE2_RTL) tests/engine2/program/iue_ucode_rom.sv \
	  tests/engine2/program/iue_ucode_skip.sv)

# Harness whose lanes ignore the return flag of the lane reciprocal
$(ENGINE2_BUILD)/gate/iue_lane.sv: rtl/iue_lane.sv
	@mkdir -p $(dir $@)
	sed 's/ || rcp_returning;$$/;/' $< > $@
	@if cmp -s $< $@; then echo "engine: the gate hold could not be removed"; exit 1; fi

$(ENGINE2_BUILD)/gate-%/engine2_test: $(ENGINE2_RTL) $(ENGINE2_BUILD)/gate/iue_lane.sv $(ENGINE2_ROM) $(ENGINE2_SKIP) \
		$(ENGINE2_CELLS) $(ENGINE2_HARNESS) $(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,gate-$*,$*,$(filter-out rtl/iue_lane.sv,$(ENGINE2_RTL)) \
	  $(ENGINE2_BUILD)/gate/iue_lane.sv $(ENGINE2_ROM) $(ENGINE2_SKIP))

# Harness whose streamer names entry 1 of bcw for entry 0 ahead of a gradient FMA, and the other way round
$(ENGINE2_BUILD)/bcw/iue_streamer.sv: rtl/iue_streamer.sv
	@mkdir -p $(dir $@)
	sed 's/: gradient_ahead;$$/: gradient_ahead ^ 3'"'"'d1;/' $< > $@
	@if cmp -s $< $@; then echo "engine: the bcw entry could not be spoilt"; exit 1; fi

$(ENGINE2_BUILD)/bcw-%/engine2_test: $(ENGINE2_RTL) $(ENGINE2_BUILD)/bcw/iue_streamer.sv $(ENGINE2_ROM) $(ENGINE2_SKIP) \
		$(ENGINE2_CELLS) $(ENGINE2_HARNESS) $(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,bcw-$*,$*,$(filter-out rtl/iue_streamer.sv,$(ENGINE2_RTL)) \
	  $(ENGINE2_BUILD)/bcw/iue_streamer.sv $(ENGINE2_ROM) $(ENGINE2_SKIP))

# Harness whose sequencer closes or repeats a loop at an end fetched under the hold
$(ENGINE2_BUILD)/hold/iue_seq.sv: rtl/iue_seq.sv
	@mkdir -p $(dir $@)
	sed 's/^  assign fetched_end = fetching && !fetch_held && fetched.loop_end;$$/  assign fetched_end = fetching \&\& fetched.loop_end;/' \
	  $< > $@
	@if cmp -s $< $@; then echo "engine: the fetch hold could not be removed"; exit 1; fi

$(ENGINE2_BUILD)/hold-%/engine2_test: $(ENGINE2_RTL) $(ENGINE2_BUILD)/hold/iue_seq.sv tests/engine2/program/iue_ucode_rom.sv \
		tests/engine2/program/iue_ucode_skip.sv $(ENGINE2_CELLS) $(ENGINE2_HARNESS) \
		$(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,hold-$*,$*,$(filter-out rtl/iue_seq.sv,$(ENGINE2_RTL)) $(ENGINE2_BUILD)/hold/iue_seq.sv \
	  tests/engine2/program/iue_ucode_rom.sv tests/engine2/program/iue_ucode_skip.sv)

# Harness whose skip table has no entry for the loop at word 482 of the 4-lane program
$(ENGINE2_BUILD)/skip/iue_ucode_skip.sv: $(ENGINE2_SKIP)
	@mkdir -p $(dir $@)
	sed '/^        15.d482: skip_address = 15.d492;$$/d' $< > $@
	@if cmp -s $< $@; then echo "engine: the skip address could not be removed"; exit 1; fi

$(ENGINE2_BUILD)/skip-%/engine2_test: $(ENGINE2_RTL) $(ENGINE2_ROM) $(ENGINE2_BUILD)/skip/iue_ucode_skip.sv \
		$(ENGINE2_CELLS) $(ENGINE2_HARNESS) $(ENGINE2_BUILD)/model/libiue_model.a
	$(call engine2_harness,skip-$*,$*,$(ENGINE2_RTL) $(ENGINE2_ROM) $(ENGINE2_BUILD)/skip/iue_ucode_skip.sv)
