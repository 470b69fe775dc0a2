# LIBRARIES AND NETLIST
foreach lib [concat $::env(LIBERTY_CELL_LIBS) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_verilog $::env(LIBERTY_NETLIST)
link_design $::env(DESIGN_NAME)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LIBERTY_SPEF)

# The model leaves clock uncertainty to the top, so the flat figures are
# taken without it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

proc path_ends {args} {
  return [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
}

# Clocks that both launch and capture one of the given paths
proc same_clock_groups {ends} {
  set clocks {}
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    if {$start_clock != "" && $end_clock != "" && [get_name $start_clock] == [get_name $end_clock]} {
      lappend clocks $start_clock
    }
  }
  return $clocks
}

set report [open $::env(LIBERTY_FLAT) w]
set clock_ports {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  lappend clock_ports [get_full_name $port]
  puts $report "clock [get_name $clock] [get_full_name $port] slew [get_property $port slew_max_rise]"
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
    continue
  }
  if {[get_property $port direction] == "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

# INPUT SETUP AND HOLD
# Only paths captured by the launching clock give an arc. Every clock is a
# square wave launched at its rising edge, so a falling capture edge lies half
# a period after the launch for setup and half a period before it for hold.
proc capture_edge {clock edge check} {
  set period [get_property $clock period]
  if {$edge == "rise"} {
    return [expr {$check == "setup" ? $period : 0.0}]
  }
  return [expr {$check == "setup" ? $period / 2.0 : -$period / 2.0}]
}

foreach port $inputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set slew [get_property $port slew_max_$edge]
    foreach {delay check} {max setup min hold} {
      set found 0
      foreach clock [same_clock_groups [path_ends -${edge}_from $port -path_delay $delay]] {
        foreach clock_edge {rise fall} {
          foreach end [path_ends -${edge}_from $port -${clock_edge}_to $clock -path_delay $delay] {
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock == "" || [get_name $start_clock] != [get_name $clock]} {
              continue
            }
            set launch [get_property [lindex [get_property $end points] 0] arrival]
            set slack [get_property $end slack]
            set capture [capture_edge $clock $clock_edge $check]
            if {$check == "setup"} {
              set value [expr {$capture - $launch - $slack}]
            } else {
              set value [expr {$launch - $slack - $capture}]
            }
            puts $report "$check $name [get_name $clock] $clock_edge $edge $value slew $slew"
            incr found
          }
        }
      }
      if {$found == 0} {
        puts $report "$check $name - - $edge none"
      }
    }
  }
}

# CLOCK TO OUTPUT
# The top derates the model's delay arcs itself, while timing checks take no
# derate. The model therefore holds derated checks and plain delays, and the
# outputs are timed here with the derates at 1.
foreach early_late {-early -late} {
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate $early_late $kind 1.0
  }
  set_timing_derate $early_late -cell_delay 1.0 [get_lib_cells */fakeram*]
}
foreach port $outputs {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  foreach edge {rise fall} {
    foreach delay {max min} {
      set found 0
      foreach clock [same_clock_groups [path_ends -${edge}_to $port -path_delay $delay]] {
        foreach clock_edge {rise fall} {
          foreach end [path_ends -${clock_edge}_from $clock -${edge}_to $port -path_delay $delay] {
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock == "" || [get_name $start_clock] != [get_name $clock]} {
              continue
            }
            set value [get_property [lindex [get_property $end points] end] arrival]
            if {$clock_edge == "fall"} {
              set value [expr {$value - [get_property $clock period] / 2.0}]
            }
            puts $report "output_$delay $name [get_name $clock] $clock_edge $edge $value load $load"
            incr found
          }
        }
      }
      if {$found == 0} {
        puts $report "output_$delay $name - - $edge none"
      }
    }
  }
}
close $report
puts "liberty flat: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(LIBERTY_FLAT)"
