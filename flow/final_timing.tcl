source flow/corners.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set mode $::env(TIMING_MODE)
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# REPORT
set name $::env(REPORTS_DIR)/6_timing_${mode}_$corner
set report [open $name.txt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "setup_wns_ps [format %.2f [sta::worst_slack -max]]"
puts $report "setup_tns_ps [format %.2f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.2f [sta::worst_slack -min]]"
puts $report "hold_tns_ps [format %.2f [sta::total_negative_slack -min]]"
close $report
report_checks -path_delay max -group_path_count 20 -format end > ${name}_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> ${name}_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> ${name}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> ${name}_paths.txt
