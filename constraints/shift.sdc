# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Chip integration keeps the clk and lite_clk pins within 15 ps of each other.
# Paths between the two clocks, chain 7 into the others among them, carry that skew on top of the ordinary uncertainty.
set_clock_uncertainty -setup 40 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -setup 40 -from [get_clocks lite_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 23 -from [get_clocks clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 23 -from [get_clocks lite_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_32x46}]

# Scan shift is on for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# clk ports
set clk_outside [at_mean_arrival clk]

set_input_delay {*}$clk_outside -max 2000 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] s_axis_tvalid s_axis_tdata[*] s_axis_tlast m_axis_tready}]
set_output_delay {*}$clk_outside -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]

# lite_clk ports
set lite_outside [at_mean_arrival lite_clk]

set_input_delay {*}$lite_outside -max 2000 [get_ports {lite_rst_n scan_in[7] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_input_delay {*}$lite_outside -min 0 [get_ports {lite_rst_n scan_in[7] s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set_output_delay {*}$lite_outside -max 2000 [get_ports {scan_out[7] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_output_delay {*}$lite_outside -min 0 [get_ports {scan_out[7] s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
