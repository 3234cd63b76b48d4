# Engine 2 tests

ENGINE2_BUILD ?= build/engine2
ENGINE2_ROM := rtl/engine2/iue2_ucode_rom.sv
ENGINE2_SKIP := rtl/engine2/iue2_ucode_skip.sv
ENGINE2_MODEL_HEADERS := $(wildcard model/*.h)

.PHONY: engine2-rom

# Regenerate the ROM and skip table of engine 2 and fail when the committed ones were out of date
engine2-rom: $(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/gen_ucode_skip
	@status=0; \
	IUE_ENGINE=2 $(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/iue2_ucode_rom.sv > $(ENGINE2_BUILD)/rom.log || exit 1; \
	IUE_ENGINE=2 $(ENGINE2_BUILD)/gen_ucode_skip $(ENGINE2_BUILD)/iue2_ucode_skip.sv || exit 1; \
	for file in iue2_ucode_rom.sv iue2_ucode_skip.sv; do \
	  if cmp -s $(ENGINE2_BUILD)/$$file rtl/engine2/$$file; then \
	    echo "engine2-rom: rtl/engine2/$$file is up to date"; \
	  else \
	    cp $(ENGINE2_BUILD)/$$file rtl/engine2/$$file; \
	    echo "engine2-rom: rtl/engine2/$$file was out of date and has been rewritten"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The committed ROM and skip table must be what the generator writes now
engine2-test-generated: $(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/gen_ucode_skip
	IUE_ENGINE=2 $(ENGINE2_BUILD)/iue_rom $(ENGINE2_BUILD)/check_rom.sv > $(ENGINE2_BUILD)/check_rom.log
	IUE_ENGINE=2 $(ENGINE2_BUILD)/gen_ucode_skip $(ENGINE2_BUILD)/check_skip.sv
	cmp $(ENGINE2_BUILD)/check_rom.sv $(ENGINE2_ROM)
	cmp $(ENGINE2_BUILD)/check_skip.sv $(ENGINE2_SKIP)
	@grep -c "word = 139'h" $(ENGINE2_ROM) | sed 's/^/engine2: 139-bit words in the ROM: /'

$(ENGINE2_BUILD)/iue_rom: model/iue_rom.c model/iue_isa.c model/iue_gen.c model/iue_fp.c $(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	gcc -O2 -std=c99 -Wall -Wextra -ffp-contract=off -Imodel -o $@ model/iue_rom.c model/iue_isa.c model/iue_gen.c \
	  model/iue_fp.c -lm

$(ENGINE2_BUILD)/gen_ucode_skip: scripts/gen_ucode_skip.c model/iue_isa.c model/iue_gen.c model/iue_fp.c \
		$(ENGINE2_MODEL_HEADERS)
	@mkdir -p $(dir $@)
	gcc -std=c99 -O2 -Imodel scripts/gen_ucode_skip.c model/iue_isa.c model/iue_gen.c model/iue_fp.c -lm -o $@
