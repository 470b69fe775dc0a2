read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros and pins. Rails, straps and names would only fill the picture
# at this size. Cells are drawn only when they span a few pixels, so the
# picture is drawn at three times its size and sampled down afterwards.
set hidden {Layers/M2 Layers/M3 Layers/M5 Layers/M6 Layers/M8 Layers/V1 Layers/V2 Layers/V3
  Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Instances/Physical/Endcap Instances/Physical/Welltap
  Misc/Instances/Names Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
