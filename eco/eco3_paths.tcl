source flow/corners.tcl
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# PINS OF THE FIX
# Setup and hold slack at each endpoint that the ECO rewired, and at the
# scan inputs of the two chain hops, in this mode and corner.
set file [open $::env(PATHS_PINS)]
set names [split [string trim [read $file]] "\n"]
close $file
set report [open $::env(PATHS_REPORT) w]
foreach name $names {
  set pins [get_pins -quiet $name]
  if {$pins eq ""} {
    set pins [get_ports -quiet $name]
  }
  if {$pins eq ""} {
    puts "PATHS no pin or port $name"
    exit 1
  }
  set setup INF
  set hold INF
  foreach pin $pins {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack ne "INF" && ([set $kind] eq "INF" || $slack < [set $kind])} {
        set $kind $slack
      }
    }
  }
  puts $report [format "%s pins %d setup %s hold %s" $name [llength $pins] $setup $hold]
}
close $report
