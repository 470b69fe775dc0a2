# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# HELD SCAN PORTS
# Outside shift the tester holds scan_in and ignores scan_out, so both are
# timed as asynchronous pins, bounded by the clk period with no hold relation.
set clk_period [get_property [get_clocks clk] period]
set_input_delay {*}$clk_outside 0 [get_ports scan_in*]
set_output_delay {*}$clk_outside 0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] $clk_period
set_max_delay -ignore_clock_latency -to [get_ports scan_out*] $clk_period
# No hold relation exists at pins that the tester holds.
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
