source flow/corners.tcl
read_db $::env(LEAF_ODB)
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(LEAF_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# LEAF NETS
# For each net: its register clock pins, the worst slew and the spread of
# clock arrival at them, and the worst hold and setup slack at the data pins
# of the registers that it clocks. Spares are left out, so the two layouts
# are compared on the same registers.
set report [open $::env(LEAF_REPORT) w]
foreach name $::env(LEAF_NETS) {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "LEAF no net $name"
    exit 1
  }
  set sinks 0
  set spares 0
  set slew 0.0
  set early inf
  set late -inf
  set hold inf
  set setup inf
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set instance [get_property $pin instance]
    if {[string match spare_* [get_full_name $instance]]} {
      incr spares
      continue
    }
    incr sinks
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    foreach data [get_pins -of_objects $instance -filter "direction==input"] {
      if {[get_property $data is_register_clock]} {
        continue
      }
      set slack [get_property $data slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
      set slack [get_property $data slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set setup [expr {min($setup, $slack)}]
      }
    }
  }
  puts $report [format "%s sinks %d spares %d slew_ps %.2f arrival_ps %.2f %.2f hold_ps %.2f setup_ps %.2f" \
    $name $sinks $spares $slew $early $late $hold $setup]
}
close $report
