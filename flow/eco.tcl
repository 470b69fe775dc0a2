source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_3_fill.odb
source $::env(PNR_SETTINGS)
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# PARASITICS
# Shorts left by the router would stop the extraction. They are kept, so that
# timing is still reported, and the routed checks fail on them.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_KEEP_FAULTS)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# CELLS BEFORE
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
remove_fillers
set before [cell_states $block]

# EDITS
global_route -start_incremental

# CLOCK SLEW ON THE EXTRACTED WIRES
# The tree's drivers are sized at the tree stage from placement parasitics,
# and routing added up to 22.5 ps there: in a release 1.4 layout the leaf
# buffers behind two contexts' data gates read 67.4 ps at SS against the
# specification's 60 ps. A clock buffer whose output or load pins read more
# than ECO_CLOCK_SLEW at the slow corner on the extracted wires steps up one
# size, or has its loads split at the largest size, ahead of the timing
# repair, until none is over.
set clock_ladder {BUFx2 BUFx3 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
# A driver at the largest size whose net is still over drives a long net:
# its loads are cut in two along the wider spread, and each half gets a
# buffer at its centre, as the tree stage does (flow/clock_sizing.tcl).
proc clock_split_loads {inst net} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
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
  set master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
  foreach part {a b} group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    set count [llength $group]
    set buffer [odb::dbInst_create $block $master [string map {. _ [ _ ] _} [$inst getName]]_eco_split_$part]
    $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block [$net getName]_eco_split_$part]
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
set clock_split [dict create]
set clock_resized 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix]} {
      continue
    }
    set slew [clock_net_slew $net]
    set at [lsearch -exact $clock_ladder $base]
    if {$slew <= $::env(ECO_CLOCK_SLEW) || $at < 0 || [dict exists $clock_split [$inst getName]]} {
      continue
    }
    if {$at == [llength $clock_ladder] - 1} {
      clock_split_loads $inst $net
      dict set clock_split [$inst getName] 1
      puts [format "ECO clock driver %s at the largest size, its loads split, %.1f ps on %s" [$inst getName] $slew [$net getName]]
    } else {
      set next [lindex $clock_ladder [expr {$at + 1}]]$suffix
      replace_cell [get_cells [$inst getName]] $next
      puts [format "ECO clock driver %s to %s, %.1f ps on %s" [$inst getName] $next $slew [$net getName]]
    }
    incr changed
  }
  incr clock_resized $changed
  if {!$changed} {
    break
  }
}
puts "ECO $clock_resized clock drivers one size up or split"
# Hold first: its buffers land on port paths whose setup the repair after
# it then wins back.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}
detailed_placement

# WIRES OF CHANGED NETS
# A net whose cells were added, resized or moved loses its wires, so that
# the router routes it again from the updated guides.
set changed_cells 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# The router prints no congestion line after an incremental route that
# leaves none when no earlier route left markers, so the stage says so for
# the routed check.
if {[$block findMarkerCategory "Global route"] eq "NULL"} {
  puts "ROUTE CONGESTION none: no marker of the global route"
}
puts "ECO $changed_cells cells changed, [dict size $nets] nets routed again"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# REPORT
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]
puts $report "changed_cells $changed_cells"
puts $report "rerouted_nets [dict size $nets]"
puts $report "setup_wns_before_ps [format %.2f $before_setup]"
puts $report "hold_wns_before_ps [format %.2f $before_hold]"
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
