# Streamer alone, for trial synthesis

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Inputs from the sequencer
# The STREAM word's fields and the two address registers come through the sequencer's register select, so they are
# taken to arrive 30% into the cycle. The outputs leave from registers.
set_input_delay 280 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 50 -clock clk [all_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
