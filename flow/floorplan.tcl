source flow/load.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds cells and macros at CORE_UTILIZATION. Flops are counted at the
# area of their scan twins, which they become right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set scan_name [regsub {^DFFHQN} [$master getName] SDFH]
  if {$scan_name ne [$master getName]} {
    set twin [[ord::get_db] findMaster $scan_name]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set site_width 0.054
set row_height 0.270
# The height is a multiple of 4.32 um (16 rows, 90 M4 tracks), so a macro flush
# with the north edge has its pins on M4 tracks.
set core_height [expr {4.32 * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / 4.32)}]
set core_width [expr {$site_width * round($core_height * $::env(CORE_ASPECT_RATIO) / $site_width)}]
# Since RTL freeze the outline is fixed, and the utilization above only reports.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  puts [format "FLOORPLAN utilization sizing gives %.3f x %.3f um; the fixed outline is used" $core_width $core_height]
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set margin 2.16                  ;# die to core, 8 rows and 45 M4 tracks
set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO QUERIES
proc macros_named {pattern} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc signal_pins {inst} {
  set count 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Macro pins sit on M4 tracks when the macro's y is a multiple of the M4 pitch,
# so y is raised to the next one.
proc put_macro {inst x y orient} {
  set pitch 0.048
  set y [expr {$pitch * ceil($y / $pitch - 1e-6)}]
  set x [expr {round($x * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set group_data [macros_named u_gc_data_*.u_macro]
set group_tags [macros_named u_gc_tag_*.u_macro]
set host_tags [macros_named u_htc_tag_*.u_macro]
set host_data [macros_named u_htc_data_*.u_macro]
set walk_tags [macros_named u_wc_tag_*.u_macro]
set walk_data [macros_named u_wc_data_*.u_macro]
foreach {name list count} [list group_data $group_data 8 group_tags $group_tags 2 host_tags $host_tags 4 \
                             host_data $host_data 4 walk_tags $walk_tags 4 walk_data $walk_data 4] {
  if {[llength $list] != $count} {
    error "FLOORPLAN $name: found [llength $list] macros, expected $count"
  }
}

# NORTH BAND
# The eight group-data macros stand in four facing pairs (MY, channel, R0),
# flush with the west, north and east core edges, and the two tag macros are
# stacked in the middle of the row with their pins west into a channel of
# their own. Backs of neighbours abut. The spare width goes to the five
# channels in proportion to the pins that face into each, and no channel is
# under MACRO_CHANNEL_MIN, so every channel row keeps its taps.
set north_groups [list \
  [list pair [lrange $group_data 0 1]] [list pair [lrange $group_data 2 3]] [list stack $group_tags] \
  [list pair [lrange $group_data 4 5]] [list pair [lrange $group_data 6 7]]]
set macro_width 0.0
set channel_pins {}
foreach group $north_groups {
  lassign $group kind macros
  set pins 0
  foreach inst $macros {
    incr pins [signal_pins $inst]
  }
  lappend channel_pins $pins
  set columns [expr {$kind eq "pair" ? $macros : [lrange $macros 0 0]}]
  foreach inst $columns {
    set macro_width [expr {$macro_width + [lindex [macro_size $inst] 0]}]
  }
}
set spare [expr {$core_width - $macro_width}]
set minimum $::env(MACRO_CHANNEL_MIN)

# Channels whose share would fall under the minimum are held at it, and the
# rest is shared again.
set widths [lrepeat [llength $channel_pins] 0]
while 1 {
  set open_pins 0
  set open_width $spare
  foreach pins $channel_pins width $widths {
    if {$width == $minimum} {
      set open_width [expr {$open_width - $minimum}]
    } else {
      incr open_pins $pins
    }
  }
  set changed 0
  set next {}
  foreach pins $channel_pins width $widths {
    if {$width == $minimum} {
      lappend next $minimum
    } elseif {$open_pins > 0 && $open_width * $pins / double($open_pins) >= $minimum} {
      lappend next [expr {$open_width * $pins / double($open_pins)}]
    } else {
      lappend next $minimum
      set changed 1
    }
  }
  set widths $next
  if {!$changed} {
    break
  }
}
if {$open_width < -1e-6} {
  error "FLOORPLAN north band: [format %.2f $spare] um of spare width cannot give [llength $widths] channels of $minimum um"
}
puts "FLOORPLAN north channels [join [lmap width $widths {format %.2f $width}] { }] um"

# Stacked macros stand a little apart. Abutted, their M4 obstructions and
# supply bars broke the spacing rules, and pins on the shared edge could not
# be reached. The gap is under a row, so no cells land in it.
set stack_gap 0.2

set x $core_lx
set last [lindex $north_groups end 1 end]
foreach group $north_groups width $widths {
  lassign $group kind macros
  if {$kind eq "pair"} {
    lassign $macros west east
    lassign [macro_size $west] west_width height
    put_macro $west $x [expr {$core_uy - $height}] MY
    set x [expr {$x + $west_width + $width}]
    lassign [macro_size $east] east_width height
    if {$east eq $last} {
      set x [expr {$core_ux - $east_width}]
    }
    put_macro $east $x [expr {$core_uy - $height}] R0
    set x [expr {$x + $east_width}]
  } else {
    set x [expr {$x + $width}]
    set y [expr {$core_uy + $stack_gap}]
    foreach inst $macros {
      lassign [macro_size $inst] stack_width height
      set y [expr {$y - $height - $stack_gap}]
      put_macro $inst $x $y R0
    }
    set x [expr {$x + $stack_width}]
  }
}
set north_band_ly [expr {$core_uy - [lindex [macro_size [lindex $group_data 0]] 1]}]

# SOUTH BAND
# The host translation cache sits in two columns of facing pairs (one way's tag
# and data a pair, two pairs stacked), west of the walk cache block, which is
# flush with the south and east edges near the AXI master. The gaps between
# the columns carry the APB, JTAG and scan pins.
set south_gap 20.0
lassign [macro_size [lindex $walk_tags 0]] walk_width walk_height
set walk_pair_width [expr {2 * $walk_width + $minimum}]
set walk_lx [expr {$core_ux - 2 * $walk_pair_width}]
foreach column {0 1} {
  set column_lx [expr {$walk_lx + $column * $walk_pair_width}]
  foreach row {0 1} {
    set way [expr {2 * $column + $row}]
    set y [expr {$core_ly + $row * ($walk_height + $stack_gap)}]
    put_macro [lindex $walk_tags $way] $column_lx $y MY
    set data_x [expr {$column_lx + $walk_width + $minimum}]
    if {$column == 1} {
      set data_x [expr {$core_ux - $walk_width}]
    }
    put_macro [lindex $walk_data $way] $data_x $y R0
  }
}

lassign [macro_size [lindex $host_tags 0]] host_width host_height
set host_pair_width [expr {2 * $host_width + $minimum}]
set host_lx [expr {$walk_lx - $south_gap - 2 * $host_pair_width - $south_gap}]
set south_pin_gaps {}
foreach column {0 1} {
  set column_lx [expr {$host_lx + $column * ($host_pair_width + $south_gap)}]
  foreach row {0 1} {
    set way [expr {2 * $column + $row}]
    set y [expr {$core_ly + $row * ($host_height + $stack_gap)}]
    put_macro [lindex $host_tags $way] $column_lx $y MY
    put_macro [lindex $host_data $way] [expr {$column_lx + $host_width + $minimum}] $y R0
  }
  lappend south_pin_gaps [list [expr {$column_lx + $host_pair_width}] [expr {$column_lx + $host_pair_width + $south_gap}]]
}
set walk_uy [expr {$core_ly + 2 * $walk_height + $stack_gap}]

# PINS
# West: core ports in core order, core 0 at the north, with clk and rst_n in
# the middle; east: AXI and invalidation; south: APB, JTAG and scan between the
# host translation cache columns and beside the walk cache block. Edges are kept
# clear where a macro is flush with them.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}
set west_uy [expr {$north_band_ly - 2.0}]
set west_ly [expr {$core_ly + 2.0}]
set slice [expr {($west_uy - $west_ly) / 4.5}]
set top $west_uy
foreach core {0 1 2 3} {
  if {$core == 2} {
    set clock_uy $top
    set top [expr {$top - 0.5 * $slice}]
    set_io_pin_constraint -region left:[format %.3f $top]-[format %.3f $clock_uy] -pin_names {clk rst_n}
  }
  set bottom [expr {$top - $slice}]
  set_io_pin_constraint -region left:[format %.3f $bottom]-[format %.3f $top] -pin_names [ports_matching core${core}_*]
  set top $bottom
}
set_io_pin_constraint -region right:[format %.3f [expr {$walk_uy + 2.0}]]-[format %.3f $west_uy] \
  -pin_names [ports_matching {axi_* inv_*}]
lassign [lindex $south_pin_gaps 0] gap_lx gap_ux
set_io_pin_constraint -region bottom:[format %.3f [expr {$gap_lx + 2.0}]]-[format %.3f [expr {$gap_ux - 2.0}]] \
  -pin_names [ports_matching {pclk presetn apb_*}]
lassign [lindex $south_pin_gaps 1] gap_lx gap_ux
set_io_pin_constraint -region bottom:[format %.3f [expr {$gap_lx + 2.0}]]-[format %.3f [expr {$gap_ux - 2.0}]] \
  -pin_names [ports_matching {tck tms tdi tdo trst_n scan_*}]
# With PIN_PLACEMENT naming a released abstract, every signal pin takes that
# release's layer and shape, so the footprint that the top has routed to stays
# as it was. Otherwise the pin placer places them in the regions above.
if {$::env(PIN_PLACEMENT) eq ""} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
} else {
  set released [dict create]
  set stream [open $::env(PIN_PLACEMENT)]
  set pin ""
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer ""; set kind SIGNAL }
      USE { set kind [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && $kind eq "SIGNAL" && ![dict exists $released $pin]} {
          dict set released $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $stream
  set placed 0
  foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {VDD VSS}} {
      continue
    }
    if {![dict exists $released $name]} {
      error "FLOORPLAN pin $name is not in $::env(PIN_PLACEMENT)"
    }
    lassign [dict get $released $name] layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
      -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
  }
  if {$placed != [dict size $released]} {
    error "FLOORPLAN [dict size $released] pins in $::env(PIN_PLACEMENT), $placed ports placed"
  }
  puts "FLOORPLAN $placed pins placed as in $::env(PIN_PLACEMENT)"
}

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_PLACE_HALO) -halo_width_y $::env(MACRO_PLACE_HALO)

# POWER GRID
source $::env(PDN_TCL)

write_db $::env(RESULTS_DIR)/2_floorplan.odb
