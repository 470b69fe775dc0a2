source flow/corners.tcl
read_db $::env(FLOW_DIR)/6_final.odb
read_spef $::env(COMPARE_SPEF)
set mode $::env(TIMING_MODE)
set corner $::env(FLOW_CORNERS)
set ::clock_tree_built 1
foreach sdc $::env(TIMING_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ENDPOINTS
# The worst path to every timed endpoint, in ns as sign-off writes its tables.
proc ns {time} {
  format %.6f [expr {$time * 1e9}]
}
proc pin_name {pin} {
  if {$pin eq "NULL" || $pin eq ""} {
    return -
  }
  return [get_full_name $pin]
}
set output [open $::env(COMPARE_OUTPUT) w]
puts $output "# mode $mode corner $corner spef $::env(COMPARE_SPEF)"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "COMPARE no $side paths in mode $mode at $corner"
  }
  foreach end $ends {
    set path [$end path]
    set start [pin_name [get_property $end startpoint]]
    set clock [$end target_clk]
    puts $output [join [list $side [pin_name [$path pin]] $start [ns [$end slack]] \
      [ns [$end data_arrival_time]] [ns [$end data_required_time]] \
      [ns [$end target_clk_delay]] [ns [$end check_crpr]] \
      [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]] \t]
  }
}
close $output

# PATHS
# Full reports of the endpoints named in COMPARE_PATHS, one per line as
# "max|min endpoint".
if {[info exists ::env(COMPARE_PATHS)] && $::env(COMPARE_PATHS) ne ""} {
  set listing [open $::env(COMPARE_PATHS)]
  set report $::env(COMPARE_OUTPUT).paths
  file delete $report
  foreach line [split [read $listing] \n] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line side endpoint
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
      error "COMPARE no pin $endpoint"
    }
    report_checks -path_delay $side -to $pins -format full_clock_expanded \
      -fields {slew cap input_pins} -digits 2 >> $report
  }
  close $listing
}
