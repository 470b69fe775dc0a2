source flow/corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# ANTENNAS
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt]
}

# TIMING REPAIR
# Repairs on global-route parasitics move few cells, so their nets are
# routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt
estimate_parasitics -global_routing

# REPORT
set report [open $::env(REPORTS_DIR)/5_1_grt.txt w]
puts $report "antenna_violations $antennas"
puts $report "setup_wns_ps [format %.2f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.2f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.2f [sta::worst_slack -min]]"
close $report
report_wire_length -summary -global_route >> $::env(REPORTS_DIR)/5_1_grt.txt

write_db $::env(RESULTS_DIR)/5_1_grt.odb
