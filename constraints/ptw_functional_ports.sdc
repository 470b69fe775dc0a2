# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# CORE PORTS
set core_inputs [get_ports -filter "direction == input" core*]
set core_outputs [get_ports -filter "direction == output" core*]
set_input_delay {*}$clk_outside -max 340 $core_inputs
set_input_delay {*}$clk_outside -min 0 $core_inputs
set_output_delay {*}$clk_outside -max 340 $core_outputs
set_output_delay {*}$clk_outside -min 0 $core_outputs

# AXI AND INVALIDATION
set fabric_inputs [get_ports -filter "direction == input" {axi_* inv_*}]
set fabric_outputs [get_ports -filter "direction == output" {axi_* inv_*}]
set_input_delay {*}$clk_outside -max 425 $fabric_inputs
set_input_delay {*}$clk_outside -min 0 $fabric_inputs
set_output_delay {*}$clk_outside -max 425 $fabric_outputs
set_output_delay {*}$clk_outside -min 0 $fabric_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 1800 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 1800 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs
