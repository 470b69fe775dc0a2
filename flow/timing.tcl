source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(TIMING_MODE)

# UNMATCHED QUERIES
# Each query of the constraints that finds nothing is counted.
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [query_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename query_$command $command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REPORT
# Clocks are ideal after placement.
set report [open $::env(REPORTS_DIR)/3_timing_$mode.txt w]
puts $report "mode $mode"
puts $report "clocks ideal"
puts $report "wns_ps [format %.2f [sta::worst_slack -max]]"
puts $report "tns_ps [format %.2f [sta::total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.2f [sta::worst_slack -min]]"
puts $report "unmatched_queries [llength $unmatched]"
foreach query $unmatched {
  puts $report "unmatched $query"
}
puts $report "setup_check_clean [check_setup -verbose]"
puts $report "unconstrained_clean [check_setup -unconstrained_endpoints]"
close $report
report_checks -path_delay max -group_path_count 40 -format end > $::env(REPORTS_DIR)/3_paths_$mode.txt
report_checks -path_delay max -group_path_count 12 -fields {fanout cap slew} >> $::env(REPORTS_DIR)/3_paths_$mode.txt
report_checks -path_delay max -group_path_count 400 -fields {input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/3_paths_full_$mode.txt

# DATABASE CHECKS
# Supplies, placement and macros, once, with the main mode.
if {$mode ne "func"} {
  exit
}
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_database.txt w]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
puts $report "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $report "unconnected_supply_pins $open_supplies"
foreach net {VDD VSS} {
  puts $report "grid_$net [expr {[catch {check_power_grid -net $net}] ? "open" : "connected"}]"
}
puts $report "placement [expr {[catch {check_placement}] ? "illegal" : "legal"}]"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$inst getPlacementStatus]
  set overlaps 0
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      incr overlaps
    }
  }
  if {!$inside || $overlaps || $status ni {FIRM LOCKED FIXED COVER}} {
    incr illegal
  }
  puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $status inside $inside overlaps $overlaps"
}
puts $report "illegal_macros $illegal"
close $report
