read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

proc save_view {file hidden} {
  set options {}
  foreach control $hidden {
    lappend options -display_option [list $control false]
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$options $file
}

# BASE
# Cells, macros and the M7 to M9 straps. Signal wires, the rails and the dense
# M5 and M6 straps would cover everything at this size.
set lower {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/V1 Layers/V2
  Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8}
set physical {Instances/Physical/Endcap Instances/Physical/Welltap {Instances/Physical/Fill cell}
  Misc/Instances/Names}
save_view $::env(PICTURE_BASE) [concat $lower $physical Nets/Signal Nets/Clock]

# CLOCK TREE
# The router draws no net in a colour of its own, so the clock wires are found
# as the difference of two views of M2 to M7 with and without the clock nets.
set upper {Layers/M1 Layers/M8 Layers/M9 Layers/V1 Layers/V8}
set quiet [concat $upper $physical Nets/Signal Nets/Power Nets/Ground]
save_view $::env(PICTURE_CLOCK) $quiet
save_view $::env(PICTURE_NO_CLOCK) [concat $quiet Nets/Clock]
