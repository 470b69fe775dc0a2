# LIBRARIES
# Standard cells first, since the first file sets the units; macros last.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# DESIGN
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions -parameter NUM_CONTEXTS=$::env(NUM_CONTEXTS) $::env(VERILOG_FILES)

# SETTINGS
set_thread_count $::env(NUM_CORES)
# Registers keep their names and values so the register-by-register checks
# against the RTL can pair them, at a few percent of area.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
# Port budgets count from the mean clock arrival at the registers, so the
# estimate takes no clock tree latency off the port paths.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE) latency 0]

# CONSTRAINTS
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_netlist $::env(SYNTH_NETLIST)
