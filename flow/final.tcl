source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(PNR_SETTINGS)
set block [ord::get_db_block]

# DATABASE AND NETLISTS
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL} || [string match $::env(TAP_CELL_NAME) [$master getName]]} {
    dict set physical_only [$master getName] 1
  }
}
foreach pattern $::env(FILL_CELLS) {
  dict set physical_only $pattern 1
}
write_verilog -remove_cells [dict keys $physical_only] $::env(RESULTS_DIR)/6_final.v
write_verilog -include_pwr_gnd $::env(RESULTS_DIR)/6_final_physical.v

# ROUTED CHECKS
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
drt::check_drc -output_file $::env(REPORTS_DIR)/6_drc.rpt

# AREA
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![dict exists $physical_only [$master getName]] && ![string match DECAP* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set report [open $::env(REPORTS_DIR)/6_final.txt w]
puts $report "unrouted_nets $unrouted"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
report_wire_length -summary -detailed_route >> $::env(REPORTS_DIR)/6_final.txt

# PARASITICS
# Shorts left by the router would stop the extraction. They are kept, so that
# timing is still reported, and the routed checks fail on them.
# FINAL_SPEF moves this extraction aside where another one gives 6_final.spef.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_KEEP_FAULTS)
if {[info exists ::env(FINAL_SPEF)] && $::env(FINAL_SPEF) ne ""} {
  write_spef $::env(FINAL_SPEF)
} else {
  write_spef $::env(RESULTS_DIR)/6_final.spef
}
