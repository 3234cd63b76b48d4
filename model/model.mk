# Engine model and microprogram ROM

MODEL_DIR := build/model
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -std=c99 -Wall -Wextra -ffp-contract=off
MODEL_CORE := model/iue_isa.c model/iue_gen.c model/iue_fp.c
MODEL_HEADERS := $(wildcard model/*.h)
MODEL_MAIN := model/main.c model/iue_count.c model/iue_scene.c model/iue_packet.c model/iue_reference.c \
    model/iue_stream.c model/iue_stream_check.c

.PHONY: model model-selftest model-stream rom stream-table relin-schedule

model: $(MODEL_DIR)/iue_model $(MODEL_DIR)/iue_selftest

$(MODEL_DIR)/iue_model: $(MODEL_CORE) $(MODEL_MAIN) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ $(MODEL_CORE) $(MODEL_MAIN) -lm

MODEL_WINDOW := model/iue_scene.c model/iue_packet.c

$(MODEL_DIR)/iue_selftest: model/iue_selftest.c $(MODEL_CORE) $(MODEL_WINDOW) model/iue_stream.c $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/iue_selftest.c $(MODEL_CORE) $(MODEL_WINDOW) model/iue_stream.c -lm

$(MODEL_DIR)/iue_rom: model/iue_rom.c $(MODEL_CORE) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/iue_rom.c $(MODEL_CORE) -lm

# Run the self-test: rejected programs, and equal results of two windows at 4, 8 and 10 lanes
model-selftest: $(MODEL_DIR)/iue_selftest
	$(MODEL_DIR)/iue_selftest

# Run the streamer on the Schur and factor updates, then again with one FMA dropped, which must fail
model-stream: $(MODEL_DIR)/iue_model
	$(MODEL_DIR)/iue_model stream
	@echo "model-stream: fault, one FMA dropped"
	@if IUE_STREAM_FAULT=1 $(MODEL_DIR)/iue_model stream > $(MODEL_DIR)/stream_fault.txt; then \
	    echo "model-stream: FAIL: the comparison passed with an FMA dropped"; exit 1; \
	fi
	@grep -m 1 "FAIL" $(MODEL_DIR)/stream_fault.txt
	@echo "model-stream: the dropped FMA fails the comparison"

$(MODEL_DIR)/gen_ucode_skip: scripts/gen_ucode_skip.c $(MODEL_CORE) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ scripts/gen_ucode_skip.c $(MODEL_CORE) -lm

# Regenerate the ROM and its loop skip table, and fail when a committed one was out of date
rom: $(MODEL_DIR)/iue_rom $(MODEL_DIR)/gen_ucode_skip
	$(MODEL_DIR)/iue_rom $(MODEL_DIR)/iue_ucode_rom.sv
	$(MODEL_DIR)/gen_ucode_skip $(MODEL_DIR)/iue_ucode_skip.sv
	@status=0; \
	for file in iue_ucode_rom.sv iue_ucode_skip.sv; do \
	  if cmp -s $(MODEL_DIR)/$$file rtl/$$file; then \
	    echo "rom: rtl/$$file is up to date"; \
	  else \
	    cp $(MODEL_DIR)/$$file rtl/$$file; \
	    echo "rom: rtl/$$file was out of date and has been rewritten"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_DIR)/iue_stream_table: model/iue_stream_table.c $(MODEL_CORE) model/iue_stream.c $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/iue_stream_table.c $(MODEL_CORE) model/iue_stream.c -lm

# Regenerate the streamer's gradient table and fail when the committed one was out of date
stream-table: $(MODEL_DIR)/iue_stream_table
	$(MODEL_DIR)/iue_stream_table $(MODEL_DIR)/iue_stream_table.sv
	@if cmp -s $(MODEL_DIR)/iue_stream_table.sv rtl/iue_stream_table.sv; then \
	  echo "stream-table: rtl/iue_stream_table.sv is up to date"; \
	else \
	  cp $(MODEL_DIR)/iue_stream_table.sv rtl/iue_stream_table.sv; \
	  echo "stream-table: rtl/iue_stream_table.sv was out of date and has been rewritten"; \
	  exit 1; \
	fi

# Engine 2 on the model: the cases against the reference at every lane count, its ROM words, and the cycle count
.PHONY: model-engine2
model-engine2: $(MODEL_DIR)/iue_model $(MODEL_DIR)/iue_e2check $(MODEL_DIR)/iue_rom
	IUE_ENGINE=2 $(MODEL_DIR)/iue_model cases $(MODEL_DIR)/engine2_cases
	IUE_ENGINE=2 $(MODEL_DIR)/iue_rom $(MODEL_DIR)/engine2_rom.sv
	-IUE_ENGINE=2 $(MODEL_DIR)/iue_model cycles

# Engine 2 against engine 1, phase by phase, for diagnosis
$(MODEL_DIR)/iue_e2check: model/iue_e2check.c $(MODEL_CORE) model/iue_stream.c $(MODEL_WINDOW) $(MODEL_HEADERS)
	@mkdir -p $(MODEL_DIR)
	$(MODEL_CC) $(MODEL_CFLAGS) -Imodel -o $@ model/iue_e2check.c $(MODEL_CORE) model/iue_stream.c $(MODEL_WINDOW) -lm

# Dump the kernels and schedule the relinearization and recovery offline
relin-schedule: $(MODEL_DIR)/iue_rom
	@mkdir -p build/relin
	IUE_KERNEL_DUMP=build/relin/kernels $(MODEL_DIR)/iue_rom build/relin/iue_ucode_rom.sv
	python3 scripts/relin_schedule.py build/relin/kernels build/relin

# Iteration cycles of the generated programs, the ROM and the bench logs in CYCLES_BENCH_LOGS against the stated
# figures, then release 2.2's ROM and its bench log, which must fail. tests/cycles holds that ROM as committed at
# 25c7d88 (gzip -9n) and the workload log of the sign-off command's bench on it.
CYCLES_BENCH_LOGS ?=
.PHONY: check-cycles check-cycles-bad
check-cycles: $(MODEL_DIR)/iue_model
	python3 scripts/check_cycles.py --model $(MODEL_DIR)/iue_model --rom rtl/iue_ucode_rom.sv \
	    $(if $(CYCLES_BENCH_LOGS),--bench $(CYCLES_BENCH_LOGS))

check-cycles-bad: $(MODEL_DIR)/iue_model
	gzip -dc tests/cycles/release22_rom.sv.gz > $(MODEL_DIR)/release22_rom.sv
	@if python3 scripts/check_cycles.py --model $(MODEL_DIR)/iue_model --rom $(MODEL_DIR)/release22_rom.sv \
	    --bench tests/cycles/release22_workload.log > $(MODEL_DIR)/check_cycles_bad.log; then \
	  cat $(MODEL_DIR)/check_cycles_bad.log; echo "check-cycles-bad: release 2.2 passed the cycle check"; exit 1; \
	fi
	@grep "FAIL" $(MODEL_DIR)/check_cycles_bad.log
	@test $$(grep -c "^check_cycles: \(ROM\|bench\).* FAIL$$" $(MODEL_DIR)/check_cycles_bad.log) -eq 4 \
	    || { echo "check-cycles-bad: release 2.2's ROM and bench log did not fail at every lane count"; exit 1; }
	@echo "check-cycles-bad: release 2.2's ROM and bench log fail the cycle check, as they must"
