# CLOCKS
create_clock -name clk -period 851 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Test mode is the TAP's SCAN_MODE register, found on the netlist. Its cell
# drives only QN, which carries the complement. The BIST run register is left
# free, since it is on a chain.
set test_mode_pin [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
# Scan shifting is off.
set_case_analysis 0 [get_ports scan_en]
# Test mode is on, so the QN pin is low.
set_case_analysis 0 $test_mode_pin

# CROSSINGS
# clk and pclk are asynchronous. Every crossing is a synchronizer or a held word, so it is
# bounded to the clk period to keep the bits of a word together, and has no hold relation.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 851
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 851
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# tck is asynchronous to clk. The BIST request and status cross through a synchronizer and
# a held word, bounded to the clk period, with no hold relation.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 851
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 851
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
