# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLEW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
if {[string match *.odb $::env(SLEW_DEF)]} {
  read_db $::env(SLEW_DEF)
} else {
  read_def $::env(SLEW_DEF)
}

# PARASITICS
# Extraction writes a SPEF once, and every corner and mode reads it.
set parasitics $::env(SLEW_PARASITICS)
if {$parasitics eq "extract"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    puts "CLOCK SLEW FAIL no routed net in $::env(SLEW_DEF) to extract"
    exit 1
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SLEW_RCX_RULES)
  write_spef $::env(SLEW_SPEF)
  exit
}

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$parasitics eq "spef"} {
  read_spef $::env(SLEW_SPEF)
} elseif {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "NOTE parasitics are estimated from placement, not extracted"
} else {
  puts "CLOCK SLEW FAIL unknown SLEW_PARASITICS $parasitics"
  exit 1
}

# LIMIT
# The SDC's clock-path transition limit where one is set, else the
# specification's. The specification sets it at the typical corner and has the
# tree built to meet it at the slow one, so it is judged at every corner in
# SLEW_JUDGED; other corners are reported, not judged.
set limit {}
foreach sdc $::env(SLEW_SDC) {
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        puts "CLOCK SLEW FAIL unread limit in $sdc: $line"
        exit 1
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  close $file
}
if {$limit ne ""} {
  set source "the SDC's set_max_transition -clock_path"
} elseif {[lsearch -exact $::env(SLEW_JUDGED) $corner] >= 0} {
  set limit $::env(SLEW_LIMIT_PS)
  set source [expr {$corner eq $::env(SLEW_TYPICAL) ? "the specification's limit at the typical corner" \
    : "the specification's limit, which the tree is built to meet at the slow corner"}]
} else {
  set source "none at this corner"
}

# CLOCK TREE PINS
# Walk each clock from its source port through every cell that is not a
# register (buffers, inverters, clock gates, muxes) to the register and
# macro clock pins. A clock that reaches a register's data pin is counted.
set tree_pins {}
set visited [dict create]
set data_pins 0
set sources {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend sources $port
  }
}
set nets {}
foreach port $sources {
  lappend tree_pins $port
  lappend nets [get_nets -of_objects $port]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      lappend tree_pins $pin
      continue
    }
    set instance [get_property $pin instance]
    set outputs [get_pins -of_objects $instance -filter "direction==output"]
    set register 0
    foreach other [get_pins -of_objects $instance -filter "direction==input"] {
      if {[get_property $other is_register_clock]} {
        set register 1
      }
    }
    if {$register} {
      incr data_pins
      continue
    }
    lappend tree_pins $pin
    foreach output $outputs {
      lappend tree_pins $output
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend nets $output_net
      }
    }
  }
}

# SLEWS
set worst 0.0
set worst_pin none
set worst_sink 0.0
set worst_sink_pin none
set over {}
set sinks 0
set unread 0
foreach pin $tree_pins {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    incr unread
    continue
  }
  set slew [expr {max($rise, $fall)}]
  if {[get_property $pin is_register_clock]} {
    incr sinks
    if {$slew > $worst_sink} {
      set worst_sink $slew
      set worst_sink_pin [get_full_name $pin]
    }
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  }
}

# REPORT
set report [open $::env(SLEW_REPORT) w]
set limit_text [expr {$limit eq "" ? "none" : "$limit ps"}]
set line "CLOCK SLEW $mode $corner: worst [format %.1f $worst] ps at $worst_pin,\
 at register and macro clock pins [format %.1f $worst_sink] ps at $worst_sink_pin, limit $limit_text ($source),\
 [llength $tree_pins] tree pins of which $sinks register and macro clock pins, [llength $over] over"
puts $line
puts $report $line
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  set line "CLOCK SLEW OVER $mode $corner [format %.1f [lindex $item 0]] ps [lindex $item 1]"
  puts $line
  puts $report $line
}
set failed 0
if {$unread > 0} {
  puts $report "CLOCK SLEW FAIL $unread pins without a slew"
  set failed 1
}
if {$sinks == 0} {
  puts $report "CLOCK SLEW FAIL no register clock pin reached"
  set failed 1
}
if {[llength $over] > 0} {
  set failed 1
}
if {$data_pins > 0} {
  puts $report "NOTE $data_pins register data pins are driven from a clock tree"
}
puts $report "CLOCK SLEW [expr {$failed ? "FAIL" : "PASS"}] $mode $corner"
close $report
exit $failed
