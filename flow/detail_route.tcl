source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

write_db $::env(RESULTS_DIR)/5_2_route.odb
