# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# HELD FUNCTIONAL PORTS
# While the chains shift, the tester holds the functional inputs and ignores
# the outputs, so they are timed as asynchronous pins, bounded by the shift
# period with no hold relation.
set functional_inputs [get_ports -filter "direction == input" {core* axi_* inv_*}]
set functional_outputs [get_ports -filter "direction == output" {core* axi_* inv_*}]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set shift_period [get_property [get_clocks clk] period]
set_input_delay {*}$clk_outside 0 $functional_inputs
set_output_delay {*}$clk_outside 0 $functional_outputs
set_input_delay {*}$pclk_outside 0 $apb_inputs
set_output_delay {*}$pclk_outside 0 $apb_outputs
set_max_delay -ignore_clock_latency -from [concat $functional_inputs $apb_inputs] $shift_period
set_max_delay -ignore_clock_latency -to [concat $functional_outputs $apb_outputs] $shift_period
# No hold relation exists at pins that the tester holds.
set_false_path -hold -from [concat $functional_inputs $apb_inputs]
set_false_path -hold -to [concat $functional_outputs $apb_outputs]
