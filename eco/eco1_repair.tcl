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
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_KEEP_FAULTS)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# START CELLS
# The cells that the edit stage added are free. Every other cell is the
# release's: it is locked and kept from resizing, so repair only sizes the
# ECO's cells and buffers the nets that reach them.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added {}
set edit_report [open $::env(REPORTS_DIR)/5_1_edit.txt]
foreach line [split [read $edit_report] "\n"] {
  if {[lindex $line 0] eq "added"} {
    dict set added [lindex $line 1] 1
  }
}
close $edit_report
remove_fillers
set before {}
set start_status {}
set start_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [cell_state $inst]
  if {[dict exists $added $name]} {
    continue
  }
  dict set start_status $name [$inst getPlacementStatus]
  lappend start_cells $inst
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}

# Nets that reach no ECO cell are the release's own, so they take no buffer
# either: the payload registers and every other start path keep their
# release timing, and repair works only on the nets that the ECO joined.
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set joined 0
  foreach iterm [$net getITerms] {
    if {[dict exists $added [[$iterm getInst] getName]]} {
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend start_nets $net
    $net setDoNotTouch 1
  }
}

# EDITS
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(PNR_ECO_REPAIR_OPTIONS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(PNR_ECO_REPAIR_OPTIONS)
detailed_placement
foreach inst $start_cells {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}

# CHANGES
# A start cell that changed stops the stage. Nets of new, resized or moved
# ECO cells lose their wires and are routed again.
set start_changed 0
set changed_cells 0
set new_cells 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
    if {[dict get $before $name] ne [cell_state $inst]} {
      incr start_changed
      puts "ECO1 changed $name"
    }
    continue
  }
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[dict get $before $name] eq [cell_state $inst]} {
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
if {$start_changed > 0} {
  error "ECO1 repair changed $start_changed start cells"
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "ECO1 repair: $new_cells cells added, $changed_cells changed, [dict size $nets] nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "repair_cells_added $new_cells"
puts $report "repair_cells_changed $changed_cells"
puts $report "repair_nets_rerouted [dict size $nets]"
puts $report "setup_wns_before_ps [format %.2f $before_setup]"
puts $report "hold_wns_before_ps [format %.2f $before_hold]"
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
