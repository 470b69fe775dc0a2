source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_2_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock of a flop is the port at the root of its clock net, through
# buffers, inverters and clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "SCAN no clock port found for [$inst getName]"
}

proc new_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst [clock_root $inst] $x $y]
  }
}
set count [llength $flops]
if {$count < $::env(SCAN_CHAINS)} {
  error "SCAN only $count scan flops"
}

# ORDER BY PLACE
# Each clock domain in turn is read along a serpentine over bands of rows, so
# the chain steps between neighbours and changes clock as seldom as it can.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst clock x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $clock $row $along $flop]
}
set ordered {}
foreach item [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  lappend ordered [lindex $item 3]
}

# CHAINS
# Equal lengths: the first (count mod chains) chains take one flop more.
set chains $::env(SCAN_CHAINS)
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set chain_list {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length
  # A synchronizer's first stage may not end a chain, so the nearest other
  # flop takes the last place.
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    set ok 1
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [[lindex $members $last 0] getName]]} {
        set ok 0
      }
    }
    if {$ok} {
      break
    }
  }
  if {$last < 0} {
    error "SCAN chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  lappend chain_list $members
}

# STITCH
set lockups 0
set chain 0
foreach members $chain_list {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "SCAN no port scan_in or scan_out for chain $chain"
  }

  # The scan input gets a buffer beside its pin.
  set in_net [$port_in getNet]
  set pin_box [$port_in getBBox]
  set buffer [new_cell $::env(SCAN_BUFFER_CELL) scan_in_buffer_$chain [$pin_box xMin] [$pin_box yMax]]
  [$buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm Y] connect $previous_net
  set previous_clock [lindex $members 0 1]
  set previous_inst NULL

  foreach flop $members {
    lassign $flop inst clock x y
    # A lockup latch, open while the launching clock is low, holds the data
    # for half a cycle where the chain passes to another clock.
    if {$previous_inst ne "NULL" && $clock ne $previous_clock} {
      lassign [center $previous_inst] px py
      set latch [new_cell $::env(LOCKUP_CELL) scan_lockup_${chain}_$lockups [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block scan_lockup_net_${chain}_$lockups]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_out_net_[$inst getId]]
    }
    set previous_net [$output getNet]
    set previous_clock $clock
    set previous_inst $inst
  }

  # The scan output's port buffer takes the last flop in place of the RTL's tie.
  set port_driver [driver_of [$port_out getNet]]
  if {$port_driver eq "NULL" || [[$port_driver getInst] findITerm A] eq "NULL"} {
    error "SCAN scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$port_driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous_net
  incr chain
}

# Tie cells that only fed the scan outputs are removed.
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "SCAN $chains chains of $base to [expr {$base + ($extra > 0)}] flops, $lockups lockup latches"

# SCAN ENABLE TREE
# scan_en has its own tree: sinks are split by place into groups of at most
# SCAN_ENABLE_FANOUT, each driven by a buffer at its centre, level by level.
proc split_by_place {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set first [expr {$groups / 2}]
  set cut [expr {[llength $sorted] * $first / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_by_place [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

set enable_port [$block findBTerm scan_en]
set root [$enable_port getNet]
set sinks {}
foreach iterm [$root getITerms] {
  set cell [$iterm getInst]
  if {[[$cell getMaster] getName] eq $::env(PORT_BUFFER_CELL) && [$iterm isInputSignal]} {
    set root [[$cell findITerm Y] getNet]
  }
}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [center [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y]
  }
}
foreach flop $flops {
  set inst [lindex $flop 0]
  lappend sinks [list [$inst findITerm SE] [lindex $flop 2] [lindex $flop 3]]
}
set level 0
set buffers 0
while {[llength $sinks] > $::env(SCAN_ENABLE_FANOUT)} {
  set drivers {}
  set group_index 0
  set groups [expr {([llength $sinks] + $::env(SCAN_ENABLE_FANOUT) - 1) / $::env(SCAN_ENABLE_FANOUT)}]
  foreach group [split_by_place $sinks $groups] {
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 1]
      incr y [lindex $item 2]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [new_cell $::env(SCAN_BUFFER_CELL) scan_en_buffer_${level}_$group_index $x $y]
    set net [odb::dbNet_create $block scan_en_net_${level}_$group_index]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr group_index
    incr buffers
  }
  set sinks $drivers
  incr level
}
foreach item $sinks {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $root
}
puts "SCAN scan_en tree of $buffers buffers in $level levels"

global_connect
write_db $::env(RESULTS_DIR)/3_3_scan_stitch.odb
