source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_fill.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Shorts left by the router would stop the extraction. They are kept, so that
# timing is still reported, and the routed checks fail on them.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_KEEP_FAULTS)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# CELLS BEFORE
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
remove_fillers
set before [cell_states $block]

# EDITS
global_route -start_incremental
# Hold first: its buffers land on port paths whose setup the repair after
# it then wins back.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
detailed_placement

# WIRES OF CHANGED NETS
# A net whose cells were added, resized or moved loses its wires, so that
# the router routes it again from the updated guides.
set changed_cells 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO $changed_cells cells changed, [dict size $nets] nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "changed_cells $changed_cells"
puts $report "rerouted_nets [dict size $nets]"
puts $report "setup_wns_before_ps [format %.2f $before_setup]"
puts $report "hold_wns_before_ps [format %.2f $before_hold]"
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
