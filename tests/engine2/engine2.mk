# Engine 2 streamer tests

ENGINE2_BUILD ?= build/engine2
ENGINE2_JOBS ?= 4
ENGINE2_LANES ?= 4 8 10
ENGINE2_BAD_LANES ?= 4
ENGINE2_MAKEFILE := $(lastword $(MAKEFILE_LIST))

ENGINE2_MODEL_SOURCES := model/iue_isa.c model/iue_gen.c model/iue_fp.c model/iue_scene.c model/iue_packet.c \
	model/iue_stream.c
ENGINE2_MODEL_HEADERS := $(wildcard model/*.h)
ENGINE2_TABLE := rtl/engine2/iue_stream_table.sv
ENGINE2_RTL := rtl/engine2/iue_engine2_pkg.sv rtl/engine2/iue_streamer.sv
ENGINE2_VERILATOR := verilator --cc --exe --build -j $(ENGINE2_JOBS) -O2 --assert --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module iue_streamer

.PHONY: stream-tests stream-test-% stream-test-bad-table

# Check the table, run the streamer against the model at every lane count, then once with a spoilt table
stream-tests:
	@passed=0; failed=0; \
	for test in table $(foreach lanes,$(ENGINE2_LANES),lanes-$(lanes)) bad-table; do \
	  echo "engine2: $$test"; \
	  if $(MAKE) --no-print-directory -f $(ENGINE2_MAKEFILE) stream-test-$$test; then \
	    passed=$$((passed + 1)); \
	    echo "engine2: $$test passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "engine2: $$test FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed table must be what the generator writes
stream-test-table:
	$(MAKE) --no-print-directory -f model/model.mk stream-table

# Every STREAM word of the engine-2 program and every kind and first group: stream-test-lanes-LANES
stream-test-lanes-%: $(ENGINE2_BUILD)/lanes-%/stream_test
	$(ENGINE2_BUILD)/lanes-$*/stream_test

# Roles of gradient terms A and B swapped in the first table entry: the comparison must fail
stream-test-bad-table: $(ENGINE2_BUILD)/bad-$(ENGINE2_BAD_LANES)/stream_test
	@if $(ENGINE2_BUILD)/bad-$(ENGINE2_BAD_LANES)/stream_test > $(ENGINE2_BUILD)/bad_table.log 2>&1; then \
	  echo "engine2: the spoilt table was not noticed"; \
	  exit 1; \
	fi
	@grep -m 3 "MISMATCH" $(ENGINE2_BUILD)/bad_table.log
	@grep "FAIL" $(ENGINE2_BUILD)/bad_table.log
	@echo "engine2: the spoilt table fails the comparison"

$(ENGINE2_BUILD)/bad/iue_stream_table.sv: $(ENGINE2_TABLE)
	@mkdir -p $(dir $@)
	sed "0,/role = {/s/role = {2'd\([0-3]\), 2'd\([0-3]\)/role = {2'd\2, 2'd\1/" $< > $@
	@if cmp -s $< $@; then echo "engine2: the table could not be spoilt"; exit 1; fi

$(ENGINE2_BUILD)/model/libiue_model.a: $(ENGINE2_MODEL_SOURCES) $(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	for source in $(ENGINE2_MODEL_SOURCES); do \
	  gcc -std=c99 -O2 -ffp-contract=off -Imodel -c $$source -o $(dir $@)$$(basename $$source .c).o || exit 1; \
	done
	ar rcs $@ $(addprefix $(dir $@),$(notdir $(ENGINE2_MODEL_SOURCES:.c=.o)))

$(ENGINE2_BUILD)/lanes-%/stream_test: $(ENGINE2_RTL) $(ENGINE2_TABLE) tests/engine2/stream_test.cpp \
		$(ENGINE2_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(ENGINE2_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model)" \
	  -LDFLAGS "$(abspath $(ENGINE2_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE2_BUILD)/lanes-$*/obj -o stream_test \
	  rtl/engine2/iue_engine2_pkg.sv $(ENGINE2_TABLE) rtl/engine2/iue_streamer.sv tests/engine2/stream_test.cpp
	cp $(ENGINE2_BUILD)/lanes-$*/obj/stream_test $@

$(ENGINE2_BUILD)/bad-%/stream_test: $(ENGINE2_RTL) $(ENGINE2_BUILD)/bad/iue_stream_table.sv tests/engine2/stream_test.cpp \
		$(ENGINE2_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(ENGINE2_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model)" \
	  -LDFLAGS "$(abspath $(ENGINE2_BUILD)/model/libiue_model.a)" -Mdir $(ENGINE2_BUILD)/bad-$*/obj -o stream_test \
	  rtl/engine2/iue_engine2_pkg.sv $(ENGINE2_BUILD)/bad/iue_stream_table.sv rtl/engine2/iue_streamer.sv \
	  tests/engine2/stream_test.cpp
	cp $(ENGINE2_BUILD)/bad-$*/obj/stream_test $@
