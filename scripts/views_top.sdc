# Read-back top constraints

# Clocks at the top pins
# The SoC divides lite_clk from clk, so it is a generated clock of the clk pin here as in the block.
create_clock -name clk -period 937.5 [get_ports clk]
create_generated_clock -name lite_clk -source [get_ports clk] -divide_by 2 [get_ports lite_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Functional mode
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads of the SoC side
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready}]
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

# Port delays from the clock at the top pins
# The block counts its budgets from its own mean clock arrival. Here they count from the clock edge at the pins,
# which is what the SoC sees, so slack differs from the block's sign-off figures by that arrival.
set_input_delay -clock clk -max 420 $stream_inputs
set_input_delay -clock clk -min 0 $stream_inputs
set_output_delay -clock clk -max 420 $stream_outputs
set_output_delay -clock clk -min 0 $stream_outputs
set_input_delay -clock lite_clk -max 750 $lite_inputs
set_input_delay -clock lite_clk -min 0 $lite_inputs
set_output_delay -clock lite_clk -max 750 $lite_outputs
set_output_delay -clock lite_clk -min 0 $lite_outputs
set_output_delay -clock clk -max 470 [get_ports irq]
set_output_delay -clock clk -min 0 [get_ports irq]
set_input_delay -clock clk -max 375 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock lite_clk -max 750 [get_ports lite_rst_n]
set_input_delay -clock lite_clk -min 0 [get_ports lite_rst_n]
