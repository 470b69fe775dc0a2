# CLOCK TREE SIZING
# Sourced by clock_tree.tcl once the tree is built and the macros hang on it,
# ahead of timing repair. The tree builder aims its slew at the register
# pins, so drivers inside the tree, the clock gates and the macro clock
# buffers were left too small for their loads: on run 15 the worst tree pin
# read 85.4 ps at SS (a BUFx4 into a macro's 25 fF clock pin), and a clock
# gate that drives eleven leaf buffers 76 ps.
#
# Every driver in the clk, pclk and tck trees whose output or load pins read
# a slew over CLOCK_SIZING_SLEW at the slow corner, from placement
# parasitics, steps up one size in its own family and Vt, and the walk is
# repeated until no driver changes. A clock port whose first net is over the
# target gets a buffer beside its pin, since the port's driver is the
# integrator's, and a clock gate at its largest size gets a buffer at its
# output. The target lies under the specification's 60 ps by what
# routing added to the placement estimate on run 15 (up to 16 ps on the
# longest tree nets).

set sizing_target $::env(CLOCK_SIZING_SLEW)
set sizing_ladders [list \
  {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24} \
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC} \
  {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}]
set sizing_db [ord::get_db]

# The next size of a master in its ladder, or "" at the top.
proc sizing_next {master_name} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  foreach ladder $::sizing_ladders {
    set at [lsearch -exact $ladder $base]
    if {$at < 0} {
      continue
    }
    foreach next [lrange $ladder [expr {$at + 1}] end] {
      if {[$::sizing_db findMaster $next$suffix] ne "NULL"} {
        return $next$suffix
      }
    }
    return ""
  }
  # A size outside the ladder steps to the ladder's smallest larger one.
  if {[regexp {^(BUF|ICG|INV)x([0-9]+)} $base -> family drive]} {
    foreach ladder $::sizing_ladders {
      if {![string match $family* [lindex $ladder 0]]} {
        continue
      }
      foreach next $ladder {
        regexp {x([0-9]+)} $next -> size
        if {$size > $drive && [$::sizing_db findMaster $next$suffix] ne "NULL"} {
          return $next$suffix
        }
      }
    }
  }
  return ""
}

proc sizing_pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "CTS no slew at [get_full_name $pin]"
  }
  return [expr {max($rise, $fall)}]
}

# Drivers of the clock trees: {kind name slew} for each clock port and each
# non-register cell output that a clock reaches, with the worst slew of the
# driver pin and of its net's loads.
proc sizing_drivers {} {
  set drivers {}
  set visited [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend queue [list port [get_full_name $port] $port]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] kind name driver
    set queue [lrange $queue 1 end]
    if {[dict exists $visited $name]} {
      continue
    }
    dict set visited $name 1
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set worst [sizing_pin_slew $driver]
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set worst [expr {max($worst, [sizing_pin_slew $pin])}]
      if {[get_property $pin is_register_clock]} {
        continue
      }
      set instance [get_property $pin instance]
      set register 0
      foreach other [get_pins -of_objects $instance -filter "direction==input"] {
        if {[get_property $other is_register_clock]} {
          set register 1
        }
      }
      if {$register} {
        continue
      }
      foreach output [get_pins -of_objects $instance -filter "direction==output"] {
        lappend queue [list cell [get_full_name $output] $output]
      }
    }
    lappend drivers [list $kind $name $worst]
  }
  return $drivers
}

proc sizing_worst {drivers} {
  set worst 0.0
  set where none
  foreach driver $drivers {
    if {[lindex $driver 2] > $worst} {
      set worst [lindex $driver 2]
      set where [lindex $driver 1]
    }
  }
  return [list $worst $where]
}

# A buffer at its largest size whose net is still over the target drives a
# long or heavy net: its loads are cut in two along the wider spread, and
# each half gets a buffer at its centre.
proc sizing_split_loads {inst} {
  set block [ord::get_db_block]
  set output [$inst findITerm Y]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] < 2} {
    return
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set half [expr {[llength $loads] / 2}]
  set master [$::sizing_db findMaster $::env(CLOCK_SPLIT_BUFFER)]
  foreach part {a b} group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set n [llength $group]
    set buffer [odb::dbInst_create $block $master [string map {. _ [ _ ] _} [$inst getName]]_split_$part]
    $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block [$net getName]_split_$part]
    $feed setSigType CLOCK
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
  }
  global_connect
}

set sizing_before [sizing_worst [sizing_drivers]]
puts [format "CTS sizing worst tree slew %.1f ps at %s before sizing" {*}$sizing_before]

# PORT BUFFERS
set block [ord::get_db_block]
set port_buffer_master [$sizing_db findMaster $::env(CLOCK_PORT_BUFFER)]
set sizing_ports 0
foreach driver [sizing_drivers] {
  lassign $driver kind name slew
  if {$kind ne "port" || $slew <= $sizing_target} {
    continue
  }
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set bx [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set by [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $block ${name}_port_net]
  $feed setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $feed
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $feed
  incr sizing_ports
  puts [format "CTS port buffer at %s (%.1f ps)" $name $slew]
}
if {$sizing_ports} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# DRIVER SIZES
set sizing_changes [dict create]
set sizing_split [dict create]
set split_buffer_master [$sizing_db findMaster $::env(CLOCK_SPLIT_BUFFER)]
for {set pass 1} {$pass <= 8} {incr pass} {
  set changed 0
  foreach driver [sizing_drivers] {
    lassign $driver kind name slew
    if {$kind ne "cell" || $slew <= $sizing_target} {
      continue
    }
    set pin [get_pins $name]
    set instance [get_full_name [get_property $pin instance]]
    set inst [$block findInst $instance]
    set next [sizing_next [[$inst getMaster] getName]]
    if {$next eq ""} {
      # A clock gate at its largest size gets the largest buffer at its
      # output, which then drives the gate's loads.
      if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sizing_split $instance]} {
        dict set sizing_split $instance 1
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        set buffer [odb::dbInst_create $block $split_buffer_master [string map {. _ [ _ ] _} $instance]_clock_driver]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set feed [odb::dbNet_create $block [$net getName]_driver]
        $feed setSigType CLOCK
        $output disconnect
        $output connect $feed
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        global_connect
        incr changed
        dict incr sizing_changes gate_driver
      } elseif {![string match ICG* [[$inst getMaster] getName]] && ![dict exists $sizing_split $instance]} {
        dict set sizing_split $instance 1
        sizing_split_loads $inst
        incr changed
        dict incr sizing_changes split
      }
      continue
    }
    replace_cell $instance $next
    dict incr sizing_changes [regsub {x[0-9].*$} $next ""]
    incr changed
  }
  puts "CTS sizing pass $pass: $changed drivers one size up or split"
  if {!$changed} {
    break
  }
  if {[dict size $sizing_split]} {
    detailed_placement
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement
set sizing_after [sizing_worst [sizing_drivers]]
puts [format "CTS sizing worst tree slew %.1f ps at %s after sizing" {*}$sizing_after]
set sizing_summary [list $sizing_before $sizing_after $sizing_ports $sizing_changes]
