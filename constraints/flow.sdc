source $::env(FUNC_SDC)

# scan enable, flow only
# The flow leaves scan_en free, so that repair buffers the enable of every scan flop and clock gate
# and fixes hold on the shift paths. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_edge -max 0 [get_ports scan_en]
set_input_delay {*}$clk_edge -min 0 [get_ports scan_en]
# scan_en moves only while the clocks are stopped, so its tree gets a second cycle
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
