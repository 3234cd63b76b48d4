# Streamer tests

STREAM2_BUILD ?= build/stream2
STREAM2_JOBS ?= 4
STREAM2_LANES ?= 4 8 10
STREAM2_BAD_LANES ?= 4
STREAM2_MAKEFILE := $(lastword $(MAKEFILE_LIST))

STREAM2_MODEL_SOURCES := model/iue_isa.c model/iue_gen.c model/iue_fp.c model/iue_scene.c model/iue_packet.c \
	model/iue_stream.c
STREAM2_MODEL_HEADERS := $(wildcard model/*.h)
STREAM2_TABLE := rtl/iue_stream_table.sv
STREAM2_RTL := rtl/iue_engine_pkg.sv rtl/iue_streamer.sv
STREAM2_VERILATOR := verilator --cc --exe --build -j $(STREAM2_JOBS) -O2 --assert --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style --top-module iue_streamer

.PHONY: stream-tests stream-test-% stream-test-bad-table

# Check the table, run the streamer against the model at every lane count, then once with a spoilt table
stream-tests:
	@passed=0; failed=0; \
	for test in table $(foreach lanes,$(STREAM2_LANES),lanes-$(lanes)) bad-table; do \
	  echo "stream: $$test"; \
	  if $(MAKE) --no-print-directory -f $(STREAM2_MAKEFILE) stream-test-$$test; then \
	    passed=$$((passed + 1)); \
	    echo "stream: $$test passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "stream: $$test FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The committed table must be what the generator writes
stream-test-table:
	$(MAKE) --no-print-directory -f model/model.mk stream-table

# Every STREAM word of the engine-2 program and every kind and first group: stream-test-lanes-LANES
stream-test-lanes-%: $(STREAM2_BUILD)/lanes-%/stream_test
	$(STREAM2_BUILD)/lanes-$*/stream_test

# Roles of gradient terms A and B swapped in the first table entry: the comparison must fail
stream-test-bad-table: $(STREAM2_BUILD)/bad-$(STREAM2_BAD_LANES)/stream_test
	@if $(STREAM2_BUILD)/bad-$(STREAM2_BAD_LANES)/stream_test > $(STREAM2_BUILD)/bad_table.log 2>&1; then \
	  echo "stream: the spoilt table was not noticed"; \
	  exit 1; \
	fi
	@grep -m 3 "MISMATCH" $(STREAM2_BUILD)/bad_table.log
	@grep "FAIL" $(STREAM2_BUILD)/bad_table.log
	@echo "stream: the spoilt table fails the comparison"

$(STREAM2_BUILD)/bad/iue_stream_table.sv: $(STREAM2_TABLE)
	@mkdir -p $(dir $@)
	sed "0,/role = {/s/role = {2'd\([0-3]\), 2'd\([0-3]\)/role = {2'd\2, 2'd\1/" $< > $@
	@if cmp -s $< $@; then echo "stream: the table could not be spoilt"; exit 1; fi

$(STREAM2_BUILD)/model/libiue_model.a: $(STREAM2_MODEL_SOURCES) $(STREAM2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	for source in $(STREAM2_MODEL_SOURCES); do \
	  gcc -std=c99 -O2 -ffp-contract=off -Imodel -c $$source -o $(dir $@)$$(basename $$source .c).o || exit 1; \
	done
	ar rcs $@ $(addprefix $(dir $@),$(notdir $(STREAM2_MODEL_SOURCES:.c=.o)))

$(STREAM2_BUILD)/lanes-%/stream_test: $(STREAM2_RTL) $(STREAM2_TABLE) tests/engine2/stream_test.cpp \
		$(STREAM2_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(STREAM2_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model)" \
	  -LDFLAGS "$(abspath $(STREAM2_BUILD)/model/libiue_model.a)" -Mdir $(STREAM2_BUILD)/lanes-$*/obj -o stream_test \
	  rtl/iue_engine_pkg.sv $(STREAM2_TABLE) rtl/iue_streamer.sv tests/engine2/stream_test.cpp
	cp $(STREAM2_BUILD)/lanes-$*/obj/stream_test $@

$(STREAM2_BUILD)/bad-%/stream_test: $(STREAM2_RTL) $(STREAM2_BUILD)/bad/iue_stream_table.sv tests/engine2/stream_test.cpp \
		$(STREAM2_BUILD)/model/libiue_model.a
	mkdir -p $(dir $@)obj
	$(STREAM2_VERILATOR) -GLANES=$* -CFLAGS "-O1 -DLANES=$* -I$(abspath model)" \
	  -LDFLAGS "$(abspath $(STREAM2_BUILD)/model/libiue_model.a)" -Mdir $(STREAM2_BUILD)/bad-$*/obj -o stream_test \
	  rtl/iue_engine_pkg.sv $(STREAM2_BUILD)/bad/iue_stream_table.sv rtl/iue_streamer.sv \
	  tests/engine2/stream_test.cpp
	cp $(STREAM2_BUILD)/bad-$*/obj/stream_test $@
