# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {axi_* inv_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set tck_outside [at_mean_arrival tck]

# JTAG
set tck_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tck_outside -max $tck_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tck_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# RESETS
# The three resets are asynchronous to every clock and reach only the reset
# synchronizers and, in test mode, their bypass. Each is bounded by its own
# clock's period, from its pin, over the delay given at the pin. Their delays
# name the clock alone: the bounds ignore clock latency, and a reference pin
# would add the tree's insertion delay to the start of each reset path, which
# cost the paths from rst_n to the output ports about 300 ps at SS.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_ports presetn] [get_property [get_clocks pclk] period]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [get_property [get_clocks tck] period]
# No hold relation exists between an asynchronous reset and a clock.
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have only a typical view, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
