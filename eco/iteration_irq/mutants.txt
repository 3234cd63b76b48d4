# Mutants of ECO 1's new lines
# Fields, separated by tabs: id, file under rtl/, sed expression on the patched copy, description
csr_set_zero	iue_csr.sv	s/assign irq_set\[2\] = iteration_event;/assign irq_set[2] = 1'b0;/	irq_set[2] tied to 0, so IRQ_STATUS bit 2 is never set
csr_clear_wins	iue_csr.sv	s/assign irq_set\[2\] = iteration_event;/assign irq_set[2] = iteration_event \&\& !irq_clear[2];/	a clear of bit 2 in a cycle of the event wins over the set, so the new count's bit is lost
csr_clear_two_bits	iue_csr.sv	s/? write_data\[2:0\] : 3'b000;/? {1'b0, write_data[1:0]} : 3'b000;/	irq_clear 2 bits wide again, so a write of IRQ_STATUS cannot clear bit 2
csr_enable_write_two_bits	iue_csr.sv	s/irq_enable <= write_data\[2:0\];/irq_enable[1:0] <= write_data[1:0];/	a write of IRQ_ENABLE leaves bit 2 at its reset value
csr_enable_reset_two_bits	iue_csr.sv	s/irq_enable <= 3'b000;/irq_enable[1:0] <= 2'b00;/	the control reset clears IRQ_ENABLE bits 0 and 1 only
csr_status_reset_two_bits	iue_csr.sv	s/irq_status <= 3'b000;/irq_status[1:0] <= 2'b00;/	the control reset clears IRQ_STATUS bits 0 and 1 only
csr_enable_read_two_bits	iue_csr.sv	s/WORD_IRQ_ENABLE: read_value = {29'd0, irq_enable};/WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable[1:0]};/	a read of IRQ_ENABLE drops bit 2
csr_status_read_two_bits	iue_csr.sv	s/WORD_IRQ_STATUS: read_value = {29'd0, irq_status};/WORD_IRQ_STATUS: read_value = {30'd0, irq_status[1:0]};/	a read of IRQ_STATUS drops bit 2
run_event_flag_only	iue_run_control.sv	s/assign iteration_event = iteration_flag || iteration_hold;/assign iteration_event = iteration_flag;/	the event is one clk cycle long (flag only), so no lite_clk edge samples it when the load falls between two
run_event_hold_only	iue_run_control.sv	s/assign iteration_event = iteration_flag || iteration_hold;/assign iteration_event = iteration_hold;/	the event comes from the hold only: one clk cycle long and one cycle late
run_event_early	iue_run_control.sv	s/assign iteration_event = iteration_flag || iteration_hold;/assign iteration_event = engine_iteration_end || iteration_flag;/	the event rises with the engine's end flag, a clk cycle before CYCLES_LAST loads the count
run_last_at_run_end	iue_run_control.sv	s/if (engine_iteration_end) begin/if (engine_iteration_end || (engine_running \&\& engine_done)) begin/	CYCLES_LAST also loads at the run end, so a run that completes no iteration changes it
run_last_never	iue_run_control.sv	s/if (engine_iteration_end) begin/if (1'b0) begin/	CYCLES_LAST never loads
run_flag_not_reset	iue_run_control.sv	s/iteration_flag <= 1'b0;/iteration_flag <= iteration_flag;/	the core reset leaves iteration_flag as it is, so an event outlives the reset that clears CYCLES_LAST
