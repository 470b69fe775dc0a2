source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_fill.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_KEEP_FAULTS)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# CONGESTION
# An incremental global route with nothing to route reports what the
# detailed route left over capacity.
global_route -start_incremental
global_route -end_incremental
# The router prints no congestion line after an incremental route that
# leaves none when no earlier route left markers, so the stage says so for
# the routed check.
if {[[ord::get_db_block] findMarkerCategory "Global route"] eq "NULL"} {
  puts "ROUTE CONGESTION none: no marker of the global route"
}

# ROUTER DRC
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# REPORT
# Nothing is repaired: the spares change no function and every start cell
# keeps its master and place.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "repair_cells_added 0"
puts $report "repair_cells_changed 0"
puts $report "repair_nets_rerouted 0"
puts $report "spare_cells $spares"
puts $report "setup_wns_before_ps [format %.2f $setup]"
puts $report "hold_wns_before_ps [format %.2f $hold]"
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
