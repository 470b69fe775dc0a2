source flow/corners.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set corner $::env(FLOW_CORNERS)
set report [open $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock_$corner.txt w]
puts $report "corner $corner"

# ARRIVALS
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "CLOCK no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# REGISTERS
# Insertion, spread and clock-pin slew over the registers of each clock, as
# the port budgets count them (macros and clock gates left out).
foreach clock {clk pclk tck} {
  set times {}
  set slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend times [clock_arrival $pin $clock]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {![llength $times]} {
    error "CLOCK $clock reaches no register"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set mean_of($clock) $mean
  puts $report [format "%s_registers %d" $clock [llength $times]]
  puts $report [format "%s_insertion_mean_ps %.1f" $clock $mean]
  puts $report [format "%s_insertion_range_ps %.1f %.1f" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts $report [format "%s_clock_pin_slew_max_ps %.1f" $clock $slew]
}

# MACRO CLOCK OFFSET
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -filter "direction == input" [$inst getName]/*]
  }
}
set offsets {}
set macro_slew 0.0
foreach pin $macro_pins {
  if {![get_property $pin is_clock]} {
    continue
  }
  set offset [expr {$mean_of(clk) - [clock_arrival $pin clk]}]
  lappend offsets $offset
  set macro_slew [expr {max($macro_slew, [get_property $pin slew_max_rise])}]
  puts $report [format "macro_offset_ps %s %.1f" [get_full_name $pin] $offset]
}
puts $report [format "macro_offset_min_ps %.1f" [tcl::mathfunc::min {*}$offsets]]
puts $report [format "macro_offset_max_ps %.1f" [tcl::mathfunc::max {*}$offsets]]
puts $report [format "macro_clock_pin_slew_max_ps %.1f" $macro_slew]

# MACRO INPUT HOLD
set worst 1e9
set failing 0
set count 0
foreach pin $macro_pins {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack > 1e20} {
    continue
  }
  incr count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    incr failing
  }
}
puts $report "macro_input_pins_timed $count"
puts $report [format "macro_input_hold_wns_ps %.1f" $worst]
puts $report "macro_input_hold_failing $failing"

# SLACK
puts $report "setup_wns_ps [format %.2f [sta::worst_slack -max]]"
puts $report "hold_wns_ps [format %.2f [sta::worst_slack -min]]"
close $report

# SKEW AND LATENCY
report_clock_skew >> $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock_$corner.txt
report_clock_skew -hold >> $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock_$corner.txt
report_clock_latency >> $::env(REPORTS_DIR)/$::env(CLOCK_REPORT_STAGE)_clock_$corner.txt
