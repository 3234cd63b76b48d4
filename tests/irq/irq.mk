# Testbench of the iteration interrupt
# The testbench is locked at release 2.0's interface, so the checks that the interrupt changes (IRQ_ENABLE bit 2,
# IRQ_STATUS after a failure, CYCLES_LAST after every iteration) and the interrupt's two runs live in a patch that
# make applies to a copy. The sign-off command's bench (design.json) is that copy.

IRQ_BENCH := build/irq-bench
IRQ_BENCH_PATCH := tests/irq/bench.patch
IRQ_BENCH_RUNS := irq irq_resets
IRQ_BENCH_SOURCES := tb/iue_input_monitor.sv tb/iue_output_monitor.sv $(IRQ_BENCH)/src/tb/iue_tb.sv

.PHONY: irq-bench bench-patch

# Patch a copy of the bench
$(IRQ_BENCH)/src/tb/iue_tb.sv: tb/iue_tb.sv $(IRQ_BENCH_PATCH)
	rm -rf $(IRQ_BENCH)/src && mkdir -p $(IRQ_BENCH)/src/tb
	cp tb/iue_tb.sv $(IRQ_BENCH)/src/tb/
	patch -d $(IRQ_BENCH)/src -p1 --no-backup-if-mismatch -s < $(IRQ_BENCH_PATCH)

bench-patch: $(IRQ_BENCH)/src/tb/iue_tb.sv

# Run the interrupt's runs on rtl/
irq-bench: $(IRQ_BENCH)/src/tb/iue_tb.sv
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(IRQ_BENCH) BENCH_SOURCES="$(IRQ_BENCH_SOURCES)" \
	    BENCH_RUNS="$(IRQ_BENCH_RUNS)"
