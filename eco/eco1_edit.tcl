source flow/corners.tcl
read_db $::env(ECO1_START)
source $::env(PNR_SETTINGS)
set db [ord::get_db]
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# START STATE
# Every instance's master, place and orientation, to find what moved.
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
remove_fillers
set start_states [cell_states $block]
set start_count [llength [$block getInsts]]

# Cells that already drive nothing are left alone by the sweep below.
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set idle_at_start {}
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_at_start [$inst getName] 1
  }
}

global_route -start_incremental

# EDITS
set edits [open $::env(ECO1_EDITS)]
set lines [split [read $edits] "\n"]
close $edits
set nets {}
set touched {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  if {![dict exists $::nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] eco1_$name]
    dict set ::nets $name $net
  }
  return [dict get $::nets $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO1 no instance $name in the start database"
  }
  return $inst
}

proc connect {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# LEAVES
# Register, clock gate and macro outputs are taken as they are. An input
# port is taken behind its buffer, as the release's logic is.
foreach line $lines {
  if {[lindex $line 0] ne "leaf"} {
    continue
  }
  lassign $line - name kind object pin
  if {$kind eq "pin"} {
    set iterm [[find_inst $object] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO1 $object/$pin has no net"
    }
    dict set nets $name [$iterm getNet]
  } else {
    set port_net [[$block findBTerm $object] getNet]
    set sinks [$port_net getITerms]
    set buffer [lindex $sinks 0 ]
    if {[llength $sinks] == 1 && [string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      dict set nets $name [[output_iterm [$buffer getInst]] getNet]
    } else {
      dict set nets $name $port_net
    }
  }
}

# NEW REGISTERS
# Scan flops, as every clk and pclk flop is. The PORT_FENCE bits sit by the
# table registers and the copies by the input register of the port they
# fence. Each takes its neighbour's clock leaf and scan enable.
proc neighbour_of {name} {
  set name [plain $name]
  if {[regexp {^u_apb_regs\.cfg_port_fence\[([0-9])\]} $name -> port]} {
    set pattern "g_port\\\[$port\\\].u_port.in_valid*"
  } elseif {[regexp {^u_apb_regs\.port_fence\[([0-9])\]} $name -> bit]} {
    set pattern "u_apb_regs.ptab_size\\\[$bit\\\]*"
  } else {
    error "ECO1 no neighbour rule for $name"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      return $inst
    }
  }
  error "ECO1 no neighbour $pattern for $name"
}

set new_registers {}
foreach line $lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - name master clock output_net
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_.*)$} $master -> drive flavor]} {
    error "ECO1 no scan twin for $master"
  }
  set neighbour [neighbour_of $name]
  # Brackets in a flop's name are escaped, as the release's netlist has
  # them, so that every reader of the DEF takes the name whole.
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$flavor] [string map {[ \\[ ] \\]} $name]]
  connect [$inst findITerm CLK] [[$neighbour findITerm CLK] getNet]
  connect [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
  connect [$inst findITerm QN] [eco_net $output_net]
  lassign [$neighbour getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_registers $inst
  dict set nets $output_net [[$inst findITerm QN] getNet]
}

# CONE CELLS
set cone {}
foreach line $lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  set name [lindex $line 1]
  set master [$db findMaster [lindex $line 2]]
  if {$master eq "NULL"} {
    error "ECO1 no master [lindex $line 2]"
  }
  set inst [odb::dbInst_create $block $master eco1_$name]
  foreach {pin net} [lrange $line 3 end] {
    connect [$inst findITerm $pin] [eco_net $net]
  }
  lappend cone $inst
}

# JOINS
# Each changed register takes its new data input. Each changed output takes
# the new cone at its port buffer, so the port keeps its buffer and pin.
foreach line $lines {
  if {[lindex $line 0] ne "join"} {
    continue
  }
  lassign $line - kind name net
  switch $kind {
    register -
    new_register {
      connect [[find_inst $name] findITerm D] [eco_net $net]
    }
    output {
      set port_net [[$block findBTerm $name] getNet]
      set buffer [driver_of $port_net]
      if {$buffer eq "NULL" || [[$buffer getInst] findITerm A] eq "NULL"} {
        error "ECO1 output $name has no port buffer"
      }
      connect [[$buffer getInst] findITerm A] [eco_net $net]
    }
  }
}

# DEAD GATES
# Gates whose outputs now reach nothing are removed, round by round, back
# along the old cones. Registers, macros and physical cells stay.
set removed {}
for {set round 0} {$round < 64} {incr round} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match SDF* [$master getName]] ||
        [string match DFF* [$master getName]] || [string match DHL* [$master getName]] ||
        [dict exists $idle_at_start [$inst getName]]} {
      continue
    }
    if {[drives_nothing $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      touch $net
    }
    odb::dbInst_destroy $inst
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# SCAN STITCH
# Each new flop goes into the chain of its neighbour, just ahead of it: it
# takes the neighbour's scan input and feeds the neighbour. Both have one
# clock, so no lockup latch is needed.
foreach inst $new_registers {
  set neighbour [neighbour_of [$inst getName]]
  set scan_in [[$neighbour findITerm SI] getNet]
  if {$scan_in eq "NULL"} {
    error "ECO1 [$neighbour getName] is on no chain"
  }
  connect [$inst findITerm SI] $scan_in
  connect [$neighbour findITerm SI] [[$inst findITerm QN] getNet]
}

# PLACEMENT
# New cells start at the mean of the placed cells on their nets and are
# legalized with every start cell locked.
foreach pass {0 1 2 3} {
  foreach inst $cone {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $cone {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO1 [$inst getName] has no placed neighbour"
  }
}
set new_cells [concat $new_registers $cone]
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set start_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
check_placement

# MOVED CELLS
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_states $name] &&
      [dict get $start_states $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "ECO1 moved $name"
  }
}
if {$moved > 0} {
  error "ECO1 $moved start cells moved"
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# WIRES OF TOUCHED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# REPORT
set report [open $::env(REPORTS_DIR)/5_1_edit.txt w]
puts $report "cells_added [llength $new_cells]"
puts $report "cells_removed [llength $removed]"
puts $report "registers_added [llength $new_registers]"
puts $report "nets_touched [dict size $touched]"
puts $report "start_cells_moved $moved"
foreach name $removed {
  puts $report "removed $name"
}
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $report

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_place.def
