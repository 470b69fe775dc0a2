source flow/corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PNR_SETTINGS)
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS OFF
# The tree builder would balance the macros' clock pins with the registers,
# so they are taken off before it runs and hung on the tree early after it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "CTS macro [$inst getName] has no clock on $::env(MACRO_CLOCK_PIN)"
  }
  if {[[$pin getNet] getName] ne "clk"} {
    error "CTS macro [$inst getName] is clocked by [[$pin getNet] getName], not clk"
  }
  lappend macro_pins $pin
  $pin disconnect
}
puts "CTS [llength $macro_pins] macro clock pins taken off the tree"

# CLOCK TREES
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -apply_ndr none \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) {*}$::env(PNR_CTS_OPTIONS)
set_propagated_clock [all_clocks]
source flow/scan_reorder.tcl
global_connect
estimate_parasitics -placement

# ARRIVALS
# Late rising arrival of clk at a pin at FF, as report_arrival gives it.
set fast [lindex $::env(FLOW_CORNERS) 1]
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::fast -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return $late
}
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set late [late_arrival $pin]
    if {$late eq ""} {
      error "CTS no arrival of clk at [get_full_name $pin]"
    }
    set sum [expr {$sum + $late}]
    incr count
  }
  return [expr {$sum / $count}]
}

# MACRO CLOCK PINS ON
# Each macro gets a clock buffer beside its pin, fed from a clk tree net whose
# late arrival at FF is MACRO_CLOCK_LEAD and an allowance for that buffer and
# its wire ahead of the register mean. Of those nets the nearest is taken,
# with earliness beyond the allowance priced as distance, since a tap much
# earlier than needed costs setup on the macro inputs.
# MACRO_CLOCK_LEADS gives other leads to the macros whose names match its
# patterns, the first match winning.
set ::mean [register_mean]
proc macro_latest {name} {
  set lead $::env(MACRO_CLOCK_LEAD)
  foreach {pattern value} $::env(MACRO_CLOCK_LEADS) {
    if {[string match $pattern $name]} {
      set lead $value
      break
    }
  }
  return [expr {$::mean - $lead - $::env(MACRO_CLOCK_ALLOWANCE)}]
}
set latest [macro_latest ""]
foreach pin $macro_pins {
  set latest [expr {max($latest, [macro_latest [[$pin getInst] getName]])}]
}

# Taps are taken only ahead of every clock gate and inverter: from nets that
# the clk port reaches through buffers alone. A tap behind a gate would stop
# the macro's clock with that gate's enable.
set ungated [dict create]
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $ungated [$net getName]]} {
    continue
  }
  dict set ungated [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
}

set taps {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {[[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {![dict exists $ungated [[$output getNet] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  if {![sta::is_clock $pin]} {
    continue
  }
  set late [late_arrival $pin]
  if {$late eq "" || $late > $latest} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] $late $x $y]
}
if {![llength $taps]} {
  error "CTS no clk tree net arrives by [format %.1f $latest] ps for the macros"
}
# MACRO_CLOCK_BUFFERS gives another buffer and repeater cell to the macros
# whose names match its patterns, the first match winning.
proc macro_buffer {name} {
  set cell $::env(MACRO_CLOCK_BUFFER)
  foreach {pattern value} $::env(MACRO_CLOCK_BUFFERS) {
    if {[string match $pattern $name]} {
      set cell $value
      break
    }
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "CTS no master $cell for the clock of $name"
  }
  return $master
}
set tapped {}
foreach pin $macro_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_cost 1e30
  set macro_latest [macro_latest [$macro getName]]
  foreach tap $taps {
    lassign $tap net late x y
    if {$late > $macro_latest} {
      continue
    }
    set cost [expr {abs($x - $px) + abs($y - $py) + ($macro_latest - $late) * $::env(MACRO_CLOCK_EARLY_COST) * $dbu}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "CTS no clk tree net arrives by [format %.1f $macro_latest] ps for [$macro getName]"
  }
  lassign $best net late x y
  set buffer_master [macro_buffer [$macro getName]]
  set name [string map {. _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block $buffer_master $name]
  # The buffer stands beside the macro edge that carries the pin and is
  # legalized below.
  set edge [$macro getBBox]
  if {$px - [$edge xMin] < [$edge xMax] - $px} {
    $buffer setLocation [expr {[$edge xMin] - [$buffer_master getWidth]}] $py
  } else {
    $buffer setLocation [$edge xMax] $py
  }
  $buffer setPlacementStatus PLACED
  # Repeaters every MACRO_CLOCK_STEP on the way from the tap, first along x
  # and then along y, keep the slew of the long wire low. The first one stands
  # at the tap's driver: a long stub there loads a tree net that may feed a
  # dozen macros, and its slew reached 84 ps at TT.
  lassign [$buffer getLocation] bx by
  set length [expr {abs($bx - $x) + abs($by - $y)}]
  set repeaters [expr {int($length / ($::env(MACRO_CLOCK_STEP) * $dbu))}]
  set feed $net
  for {set step 0} {$step <= $repeaters} {incr step} {
    set along [expr {$length * $step / ($repeaters + 1.0)}]
    if {$along <= abs($bx - $x)} {
      set rx [expr {round($x + ($bx > $x ? $along : -$along))}]
      set ry $y
    } else {
      set rx $bx
      set ry [expr {round($y + ($by > $y ? 1 : -1) * ($along - abs($bx - $x)))}]
    }
    set repeater [odb::dbInst_create $block $buffer_master ${name}_repeater_$step]
    $repeater setLocation $rx $ry
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_repeater_${step}_net]
    $feed setSigType CLOCK
    [$repeater findITerm Y] connect $feed
  }
  [$buffer findITerm A] connect $feed
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  lappend tapped [format "macro_tap %s %s %.1f %.1f" [$macro getName] [$net getName] $late \
    [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
source flow/clock_sizing.tcl

# TIMING REPAIR
# The port budgets count from the mean clock arrival, so the SDC is read again
# with the tree in place.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
set report [open $::env(REPORTS_DIR)/4_cts.txt w]
puts $report "hold_buffers $hold_buffers"
puts $report "scan_links_one_leaf [lindex $scan_reorder_summary 0] [lindex $scan_reorder_summary 1]"
puts $report "scan_inputs_moved [lindex $scan_reorder_summary 2]"
puts $report "scan_buffers_removed [lindex $scan_reorder_summary 3]"
puts $report "macro_clock_taps [llength $taps]"
lassign $sizing_summary before after ports changes
puts $report [format "clock_sizing_slew_before_ps %.1f %s" {*}$before]
puts $report [format "clock_sizing_slew_after_ps %.1f %s" {*}$after]
puts $report "clock_port_buffers $ports"
puts $report "clock_sizing_changes $changes"
puts $report [join $tapped \n]
close $report

write_db $::env(RESULTS_DIR)/4_cts.odb
