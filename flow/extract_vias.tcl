# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The technology LEF gives the cut layers no resistance. The platform's RC
# settings give the kit's values in kilohms a cut, for estimates only, so they
# are read from there and set on the cut layers in ohms.
set tech [ord::get_db_tech]
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts "cut $layer [format %.1f [expr {$kilohms * 1000.0}]] ohm"
    incr cuts
  }
}
close $settings
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)

# The SPEF carries the time it was written, so two builds of one layout would
# differ. The date is cleared, as the router leaves it.
set file [open $::env(EXTRACT_SPEF)]
set text [read $file]
close $file
if {![regsub {\*DATE "[^"\n]*"} $text {*DATE ""} text]} {
  error "no *DATE line in $::env(EXTRACT_SPEF)"
}
set file [open $::env(EXTRACT_SPEF) w]
puts -nonewline $file $text
close $file
