# Clock of the nine-stage test pipeline

create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports a]
set_output_delay 0 -clock clk [get_ports y]
