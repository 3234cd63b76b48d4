# Scan shift constraints

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives both clock pins at 200 MHz in phase, so clk and lite_clk are two clocks of one period.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift on
# scan_en is 1 for the whole shift, so every scan flop loads from SI and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Register fanout
set_max_fanout 24 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers
set core [at_mean_arrival clk]
set control [at_mean_arrival lite_clk]

# Ports of the clk domain
set core_inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast s_axis_tready irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports of the lite_clk domain
set control_inputs [get_ports {lite_rst_n s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready scan_in[15]}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[15]}]
set_input_delay {*}$control -max 2000 $control_inputs
set_input_delay {*}$control -min 0 $control_inputs
set_output_delay {*}$control -max 2000 $control_outputs
set_output_delay {*}$control -min 0 $control_outputs
