source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# every flop shifts and every clock gate is open while scan_en is held high
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers, so the tester controls every reset from its pin
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan ports of chains 0 to 6, clk
# the tester and the scan routing of the chip take up to a fifth of the shift period on either side
set clk_edge [at_mean_arrival clk]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_edge -max 1000 $clk_scan_inputs
set_input_delay {*}$clk_edge -min 0 $clk_scan_inputs
set_output_delay {*}$clk_edge -max 1000 $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs

# functional ports, clk
set clk_inputs [get_ports {ch_tvalid ch_tdata[*] ch_tlast req_valid req_users[*] req_tag[*] rsp_ready}]
set clk_outputs [get_ports {ch_tready req_ready rsp_valid rsp_data[*]}]
set_input_delay {*}$clk_edge -max 1000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 1000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# functional ports, pclk
set pclk_edge [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$pclk_edge -max 1000 $apb_inputs
set_input_delay {*}$pclk_edge -min 0 $apb_inputs
set_output_delay {*}$pclk_edge -max 1000 $apb_outputs
set_output_delay {*}$pclk_edge -min 0 $apb_outputs

# scan ports of chain 7, whose flops are all on pclk
set_input_delay {*}$pclk_edge -max 1000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_edge -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[7]}]

# resets
# With the synchronizers bypassed, rst_n and presetn drive the port and logic resets of their whole
# domain, both synchronous. The tester moves them only while the clocks are stopped, so they are
# bounded at half a shift period without a hold check.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The functional crossings stay in place during shift and carry no scan data, because every chain
# lies in one domain. They keep a bound of one shift period and no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
