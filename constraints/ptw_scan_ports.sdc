# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# SCAN
set scan_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$clk_outside -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]
