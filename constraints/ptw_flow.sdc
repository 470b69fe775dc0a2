# CLOCKS
create_clock -name clk -period 851 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow times every mode at once: scan_en, test mode and BIST active are left
# free, so test bypasses, collars and shift paths are all built and repaired.

# CROSSINGS
# The three clocks are asynchronous. Each crossing is a synchronizer or a held word,
# bounded to the faster period. With test mode free, the TAP's SCAN_MODE register
# also reaches the pclk domain.
foreach {launch capture bound} {clk pclk 851 pclk clk 851 tck clk 851 clk tck 851 tck pclk 4000 pclk tck 4000} {
  set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
}
# Hold is cut between tck and the others only. In shift mode the tester drives
# clk and pclk from one source, so their crossings have a hold check there,
# which the flow's repair must meet.
foreach {launch capture} {tck clk clk tck tck pclk pclk tck} {
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# TEST MODE
# The TAP's SCAN_MODE register is static while clk and pclk run, and sign-off
# holds it by case analysis in every mode, so the flow gives its wide fan-out
# the shift period.
set test_mode_pin [get_pins -of_objects [get_cells u_tap.test_mode*] -filter "direction == output"]
set_max_delay -ignore_clock_latency -from $test_mode_pin 10000

# SCAN RATE
# Shift runs at 10 ns, so the scan ports get seven clk periods in the flow, a
# little less than shift mode leaves them. Sign-off times them at 10 ns.
set_multicycle_path 7 -setup -from [get_ports {scan_en scan_in*}]
set_multicycle_path 6 -hold -from [get_ports {scan_en scan_in*}]
set_multicycle_path 7 -setup -to [get_ports scan_out*]
set_multicycle_path 6 -hold -to [get_ports scan_out*]
# scan_en and scan_in are timed on clk, whose 851 ps share no common period
# with pclk's 4 ns in the flow, so their hold into pclk registers is cut here.
# Sign-off's shift mode times them at 10 ns, with both clocks alike.
set_false_path -hold -from [get_ports {scan_en scan_in*}] -to [get_clocks pclk]
# The crossing bound above would also give scan_en and scan_in 851 ps into
# the pclk registers, and pclk chain ends 851 ps to scan_out. Those paths
# move only in shift, so they get the same seven clk periods as the rest.
set_max_delay -from [get_ports {scan_en scan_in*}] -to [get_clocks pclk] [expr {7 * 851}]
set_max_delay -from [get_clocks pclk] -to [get_ports scan_out*] [expr {7 * 851}]

# HELD SCAN INPUTS
# Outside shift, sign-off bounds scan_in to each chain's first register by one
# clk period from the pin's mean clock arrival, with no input delay
# (constraints/ptw_scan_held.sdc). The seven periods above hide that bound, and
# a chain head placed far from its pin missed it by 35 ps in the first release
# 1.4 layout. Here the pin carries the shift budget of
# constraints/ptw_scan_ports.sdc, so the bound adds it back.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks clk] [expr {851 + 0.4 * 851}]
