read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display options stay set from one image to the next, so every view sets
# each control that any view changes.
set controls {Nets/Signal Nets/Clock Nets/Power Nets/Ground Instances/Physical/Endcap
  Instances/Physical/Welltap {Instances/Physical/Fill cell} Misc/Instances/Names}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend controls Layers/$layer
}
proc save_view {file shown} {
  set options {}
  foreach control $::controls {
    lappend options -display_option [list $control [expr {$control in $shown}]]
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$options $file
}

# BASE
# Cells, macros and the M7 straps. Signal wires, the rails, the dense M5 and
# M6 straps and the M8 and M9 meshes, which cover most of the die, would hide
# everything at this size.
save_view $::env(PICTURE_BASE) {Nets/Power Nets/Ground Layers/M7}

# CLOCK TREE
# No net can be drawn in a colour of its own here, so the clock wires are
# found as the difference of two views of M2 to M7, with and without the
# clock nets. The leaf nets to the registers would hide the cells, so they
# are counted as signal nets and only the tree down to its last buffers is
# drawn.
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string equal -nocase [[$iterm getMTerm] getName] clk]} {
      set leaf 1
    }
  }
  if {$leaf} {
    $net setSigType SIGNAL
  } else {
    incr trunks
  }
}
if {$trunks == 0} {
  error "PICTURE the DEF has no clock tree"
}
puts "clock_tree_nets $trunks"
set routing {Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/V2 Layers/V3
  Layers/V4 Layers/V5 Layers/V6}
save_view $::env(PICTURE_CLOCK) [concat $routing Nets/Clock]
save_view $::env(PICTURE_NO_CLOCK) $routing
