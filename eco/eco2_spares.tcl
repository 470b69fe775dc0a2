source flow/corners.tcl
read_db $::env(ECO2_START)
source $::env(PNR_SETTINGS)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# GROUP CONTENT
# Each entry is a cell name, its master and the tie net of its inputs. The
# NAND, OAI and XOR inputs sit high and the rest low, so both tie cells share
# the load. SDFHx1 is the one master that the don't-use list bars.
set flavor $::env(SPARE_FLAVOR)
set content [list \
  flop0 SDFHx1 lo flop1 SDFHx1 lo xor XOR2x1 hi aoi22 AOI22x1 lo oai22 OAI22x1 hi buf BUFx4 lo \
  nand0 NAND2x1 hi nand1 NAND2x1 hi nor0 NOR2x1 lo nor1 NOR2x1 lo inv0 INVx1 lo inv1 INVx1 lo \
  tielo TIELOx1 - tiehi TIEHIx1 -]
foreach {cell master tie} $content {
  if {[$db findMaster ${master}_ASAP7_75t_$flavor] eq "NULL"} {
    error "ECO2 no master ${master}_ASAP7_75t_$flavor"
  }
}

# START STATE
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
remove_fillers
set start_states [cell_states $block]
global_route -start_incremental

# CLOCK TREE CELLS
# Spares keep a few sites clear of every tree buffer and gate.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}
set clear_sites $::env(SPARE_CLOCK_CLEARANCE)

# FREE SITES
# Rows are cut around the macros and their halos, so free row segments are
# what the placed cells leave.
set site_width 0
set row_height 0
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [$row getOrigin] x y
  set end [expr {$x + [$row getSiteCount] * $site_width}]
  dict lappend rows $y [list $x $end [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[dict exists $clock_cells [$inst getName]]} {
    set x0 [expr {$x0 - $clear_sites * $site_width}]
    set x1 [expr {$x1 + $clear_sites * $site_width}]
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list $x0 $x1]
  }
}
set free {}
dict for {y spans} $rows {
  set segments {}
  set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  foreach span $spans {
    lassign $span start end orient
    set cursor $start
    foreach interval $busy {
      lassign $interval x0 x1
      if {$x1 <= $cursor || $x0 >= $end} {
        continue
      }
      if {$x0 > $cursor} {
        lappend segments [list $cursor $x0 $start $orient]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$cursor < $end} {
      lappend segments [list $cursor $end $start $orient]
    }
  }
  dict set free $y $segments
}
set row_ys [lsort -integer [dict keys $free]]

# NEAREST FREE SITE
# A cell of the given width goes at the free site whose centre is nearest the
# target, within the window. The segment it takes is split around it.
proc take_site {width target_x target_y window} {
  lassign $window wx0 wy0 wx1 wy1
  set best {}
  set best_distance inf
  foreach y $::row_ys {
    if {$y < $wy0 || $y + $::row_height > $wy1} {
      continue
    }
    set index 0
    foreach segment [dict get $::free $y] {
      lassign $segment start end origin orient
      set low [expr {max($start, $wx0)}]
      set high [expr {min($end, $wx1) - $width}]
      set low [expr {$origin + int(ceil(($low - $origin) / double($::site_width))) * $::site_width}]
      set high [expr {$origin + int(floor(($high - $origin) / double($::site_width))) * $::site_width}]
      if {$high >= $low} {
        set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / double($::site_width)) * $::site_width}]
        set x [expr {min(max($x, $low), $high)}]
        set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($y + $::row_height / 2.0 - $target_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    return {}
  }
  lassign $best y index x orient
  set segments [dict get $::free $y]
  lassign [lindex $segments $index] start end origin
  set pieces {}
  if {$x > $start} {
    lappend pieces [list $start $x $origin $orient]
  }
  if {$x + $width < $end} {
    lappend pieces [list [expr {$x + $width}] $end $origin $orient]
  }
  dict set ::free $y [lreplace $segments $index $index {*}$pieces]
  return [list $x $y $orient]
}

# A whole group or nothing: the free sites are restored if a cell has no room.
proc place_group {group target_x target_y window} {
  set saved $::free
  set places {}
  foreach {cell master tie} $::content {
    set width [[$::db findMaster ${master}_ASAP7_75t_$::flavor] getWidth]
    set place [take_site $width $target_x $target_y $window]
    if {$place eq {}} {
      set ::free $saved
      return {}
    }
    lappend places $cell $master $tie $place
  }
  set cells {}
  set lo [odb::dbNet_create $::block spare_${group}_lo]
  set hi [odb::dbNet_create $::block spare_${group}_hi]
  foreach {cell master tie place} $places {
    lassign $place x y orient
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_$::flavor] spare_${group}_$cell]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
        continue
      }
      $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
    }
    lappend cells $inst
  }
  [[$::block findInst spare_${group}_tielo] findITerm L] connect $lo
  [[$::block findInst spare_${group}_tiehi] findITerm H] connect $hi
  return $cells
}

set core [$block getCoreArea]
set groups {}

# APB GROUP
# Placed first, nearest the read-data registers and the gate that drives the
# ready port's buffer, where the release 1.3 fix will be made.
set apb_targets {}
foreach inst [$block getInsts] {
  if {[string match {u_apb_regs.apb_prdata*} [plain [$inst getName]]] ||
      [string match {u_apb_regs.apb_pslverr*} [plain [$inst getName]]]} {
    lappend apb_targets $inst
  }
}
set port_buffer [lindex [[[$block findBTerm apb_pready] getNet] getITerms] 0]
foreach iterm [[$port_buffer getInst] getITerms] {
  if {[$iterm isInputSignal]} {
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lappend apb_targets [$other getInst]
        set ready_driver [$other getInst]
      }
    }
  }
}
if {[llength $apb_targets] < 34} {
  error "ECO2 found [llength $apb_targets] APB read-data and ready cells"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $apb_targets {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set apb_x [expr {$sum_x / [llength $apb_targets]}]
set apb_y [expr {$sum_y / [llength $apb_targets]}]
set reach [expr {10 * $dbu}]
set cells {}
while {$cells eq {} && $reach < 100 * $dbu} {
  set window [list [expr {$apb_x - $reach}] [expr {$apb_y - $reach}] [expr {$apb_x + $reach}] [expr {$apb_y + $reach}]]
  set cells [place_group apb $apb_x $apb_y $window]
  set reach [expr {$reach * 2}]
}
if {$cells eq {}} {
  error "ECO2 no room for the APB group"
}
dict set groups apb [list $apb_x $apb_y $cells pclk]

# TILE GROUPS
set tile [expr {$::env(SPARE_TILE_UM) * $dbu}]
set columns [expr {max(1, round([$core dx] / double($tile)))}]
set tile_rows [expr {max(1, round([$core dy] / double($tile)))}]
set tile_width [expr {[$core dx] / double($columns)}]
set tile_height [expr {[$core dy] / double($tile_rows)}]
set empty_tiles 0
set tile_covers {}

# Share of a window that standard-cell rows cover
proc row_cover {window} {
  lassign $window wx0 wy0 wx1 wy1
  set covered 0.0
  dict for {y spans} $::rows {
    if {$y < $wy0 || $y + $::row_height > $wy1} {
      continue
    }
    foreach span $spans {
      lassign $span start end
      set covered [expr {$covered + max(0, min($end, $wx1) - max($start, $wx0)) * double($::row_height)}]
    }
  }
  return [expr {$covered / (($wx1 - $wx0) * double($wy1 - $wy0))}]
}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set window [list $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
    set centre_x [expr {$x0 + $tile_width / 2}]
    set centre_y [expr {$y0 + $tile_height / 2}]
    set cover [row_cover $window]
    lappend tile_covers [format "tile t%d_%d rows_pct %.0f" $column $row [expr {100 * $cover}]]
    set cells {}
    if {$cover * 100 >= $::env(SPARE_TILE_ROWS_PCT)} {
      set cells [place_group t${column}_$row $centre_x $centre_y $window]
    }
    if {$cells eq {}} {
      incr empty_tiles
      continue
    }
    dict set groups t${column}_$row [list $centre_x $centre_y $cells clk]
  }
}

# CLOCK LEAVES
# A leaf net clocks registers and is driven by a buffer or inverter that
# traces back to the clock port through buffers and inverters alone, so a
# spare flop is never behind a clock gate. Its pins are kept for the
# nearest-net search.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      return {}
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    lappend pins {*}[[$iterm getInst] getLocation]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  set root [clock_root $net]
  if {$root in {clk pclk}} {
    dict lappend leaves $root [list $net $pins]
  }
}
foreach root {clk pclk} {
  if {![dict exists $leaves $root]} {
    error "ECO2 no ungated leaf net of $root"
  }
}

# SPARE CLOCK PINS
set touched {}
set joined {}
dict for {group record} $groups {
  lassign $record - - cells root
  foreach inst $cells {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set best {}
    set best_distance inf
    foreach leaf [dict get $leaves $root] {
      lassign $leaf net pins
      foreach {px py} $pins {
        set distance [expr {abs($px - $fx) + abs($py - $fy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
    [$inst findITerm CLK] connect $best
    dict set touched [$best getName] $best
    lappend joined [list [$inst getName] [$best getName] [microns $best_distance]]
  }
}
global_connect

# LEGALIZE
# Every start cell is locked, so only spares can move.
set start_status {}
foreach inst [$block getInsts] {
  if {[dict exists $start_states [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set before_legalize [cell_states $block]
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement
set moved 0
set spare_moves 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_states $name]} {
    if {[dict get $start_states $name] ne $state} {
      incr moved
      puts "ECO2 moved $name"
    }
  } elseif {[dict get $before_legalize $name] ne $state} {
    incr spare_moves
  }
}
if {$moved > 0} {
  error "ECO2 $moved start cells moved"
}

# WIRES OF TOUCHED NETS
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# The router prints no congestion line after an incremental route that
# leaves none when no earlier route left markers, so the stage says so for
# the routed check.
if {[[ord::get_db_block] findMarkerCategory "Global route"] eq "NULL"} {
  puts "ROUTE CONGESTION none: no marker of the global route"
}

# DISTANCES
# Manhattan distance from each start cell's centre to the nearest group's
# centre, over the logic cells (physical cells and macros left out).
set centres {}
dict for {group record} $groups {
  lassign $record - - cells
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  lappend centres [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}
set distances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest inf
  foreach {gx gy} $centres {
    set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
set distances [lsort -real $distances]
set count [llength $distances]
set worst [lindex $distances end]
set p99 [lindex $distances [expr {int(ceil(0.99 * $count)) - 1}]]
set p50 [lindex $distances [expr {int(ceil(0.50 * $count)) - 1}]]

# REPORT
set added 0
set area 0.0
dict for {group record} $groups {
  foreach inst [lindex $record 2] {
    incr added
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set report [open $::env(REPORTS_DIR)/5_1_edit.txt w]
puts $report "groups [dict size $groups]"
puts $report "tiles [expr {$columns * $tile_rows}] columns $columns rows $tile_rows tile_um [format %.2f [microns $tile_width]] [format %.2f [microns $tile_height]]"
puts $report "tiles_without_group $empty_tiles"
puts $report "cells_added $added"
puts $report "cells_removed 0"
puts $report [format "spare_area_um2 %.2f" $area]
puts $report "start_cells_moved $moved"
puts $report "spares_moved_by_legalizer $spare_moves"
puts $report "clock_nets_touched [dict size $touched]"
puts $report "logic_cells_measured $count"
puts $report [format "distance_worst_um %.2f" [microns $worst]]
puts $report [format "distance_p99_um %.2f" [microns $p99]]
puts $report [format "distance_median_um %.2f" [microns $p50]]
set far 0.0
foreach inst [lindex [dict get $groups apb] 2] {
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $apb_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $apb_y)}]
  set far [expr {max($far, $distance)}]
}
puts $report [format "apb_target_um %.2f %.2f" [microns $apb_x] [microns $apb_y]]
puts $report "apb_target_cells [llength $apb_targets] ready_driver [$ready_driver getName]"
puts $report [format "apb_group_farthest_um %.2f" [microns $far]]
foreach line $tile_covers {
  puts $report $line
}
foreach line $joined {
  lassign $line flop net distance
  puts $report [format "clock %s %s %.2f" $flop $net $distance]
}
dict for {group record} $groups {
  lassign $record gx gy cells root
  foreach inst $cells {
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_place.def
