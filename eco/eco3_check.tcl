source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# CELLS UNCHANGED
# Every cell, fill included, keeps the master, place and orientation that
# the start database gave it.
set start {}
set file [open $::env(REPORTS_DIR)/5_1_start_cells.txt]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set start [lindex $line 0] [lrange $line 1 end]
  }
}
close $file
set changed 0
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $start $name] || [dict get $start $name] ne $state} {
    incr changed
    puts "ECO3 changed $name"
  }
}
if {$changed > 0 || $count != [dict size $start]} {
  error "ECO3 $changed cells changed, $count cells against [dict size $start] at the start"
}

# PARASITICS
# The check stage times the routed ECO with the same extraction as the final
# views, the kit's via resistances included.
write_def $::env(RESULTS_DIR)/5_4_eco_route.def
set ::env(EXTRACT_DEF) $::env(RESULTS_DIR)/5_4_eco_route.def
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/5_4_eco.spef
exec {*}$::env(VIA_EXTRACT_RUN) flow/extract_vias.tcl > $::env(RESULTS_DIR)/logs/5_4_eco_extract.log 2>@1
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# CONGESTION
# An incremental global route with nothing to route reports what the
# detailed route left over capacity.
global_route -start_incremental
global_route -end_incremental

# ROUTER DRC
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# REPORT
# Nothing is repaired, because a repair would add or resize a cell.
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "repair_cells_added 0"
puts $report "repair_cells_changed 0"
puts $report "repair_nets_rerouted 0"
puts $report "cells_changed $changed"
puts $report "setup_wns_before_ps [format %.2f $setup]"
puts $report "hold_wns_before_ps [format %.2f $hold]"
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
