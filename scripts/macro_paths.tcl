source flow/corners.tcl
if {[string match *.odb $::env(MACRO_LAYOUT)]} {
  read_db $::env(MACRO_LAYOUT)
} else {
  read_def $::env(MACRO_LAYOUT)
}
read_spef $::env(MACRO_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(MACRO_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The SDC sets globals of its own, so the session's names follow it.
set mode $::env(MACRO_MODE)
set corner $::env(FLOW_CORNERS)

# MACROS
set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
set report [open $::env(MACRO_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}
if {[llength $macros] == 0} {
  say "MACRO PATHS FAIL $mode $corner: no fakeram instance in $::env(MACRO_LAYOUT)"
  close $report
  exit 1
}
set masters [lsort -unique [lmap cell $macros {get_property $cell ref_name}]]
say "MACRO PATHS $mode $corner: [llength $macros] macros ([join $masters {, }]), SDC $::env(MACRO_SDC)"

# WORST PATHS
# A launched path starts at a macro's clock pin, and a captured path ends at
# one of its data, address or enable pins. Every clock group counts, and each
# endpoint once.
proc ends {side direction} {
  find_timing_paths -path_delay $side $direction $::macros -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e30
}
proc pin_name {pin} {
  expr {$pin eq "" || $pin eq "NULL" ? "-" : [get_full_name $pin]}
}

# In a mode that bypasses the macros, the collars return the write data in
# place of the read data, so no path leaves a macro there.
set bypassed [expr {$mode in $::env(MACRO_BYPASSED_MODES)}]
set failed 0
foreach {check side} {setup max hold min} {
  foreach {kind direction} {launched -from captured -to} {
    set found [ends $side $direction]
    if {[llength $found] == 0 && $kind eq "launched" && $bypassed} {
      say "MACRO PATHS $mode $corner $check $kind: none, as the mode bypasses the macros"
      continue
    }
    if {[llength $found] == 0} {
      say "MACRO PATHS FAIL $mode $corner $check $kind: no path"
      set failed 1
      continue
    }
    set ranked [lsort -real -index 0 [lmap end $found {
      list [get_property $end slack] [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]
    }]]
    set negative 0
    foreach row $ranked {
      if {[lindex $row 0] < 0} {
        incr negative
      }
    }
    lassign [lindex $ranked 0] slack start end
    say [format "MACRO PATHS %s %s %s %s: worst %.1f ps, %d of %d endpoints negative, from %s to %s" \
      $mode $corner $check $kind $slack $negative [llength $ranked] $start $end]
    foreach row [lrange $ranked 1 4] {
      lassign $row slack start end
      say [format "MACRO PATHS %s %s %s %s: next %.1f ps from %s to %s" $mode $corner $check $kind $slack $start $end]
    }
    if {$negative > 0} {
      set failed 1
    }
  }
}

say "MACRO PATHS [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"
close $report

# WORST PATHS IN FULL
set paths [file rootname $::env(MACRO_REPORT)]_paths.txt
file delete $paths
foreach {side direction} {max -from max -to min -from min -to} {
  report_checks -path_delay $side $direction $macros -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $paths
}
exit $failed
