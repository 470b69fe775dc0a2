set corner $::env(HANDOFF_CORNER)

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(HANDOFF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS
# The clock tree is built, so the port budgets count from the registers' mean
# arrival. The SDC has no set_driving_cell, because the model would otherwise
# carry the input driver's delay in every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same RC.
# The SPEF is read back after the SDC, whose loads it would otherwise miss.
# HANDOFF_SPEF_SOURCE names a finished extraction to take in place of the
# router's.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(HANDOFF_SPEF_SOURCE)] && $::env(HANDOFF_SPEF_SOURCE) ne ""} {
  file copy -force $::env(HANDOFF_SPEF_SOURCE) $::env(HANDOFF_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(HANDOFF_EXTRACT_ARGS)
  write_spef $::env(HANDOFF_SPEF)
}
read_spef $::env(HANDOFF_SPEF)

# MODEL
# The first line of the model is replaced by one that names its make target,
# so that the committed copy equals the built one.
write_timing_model -library_name ptw_top_$corner -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_LIB)
set file [open $::env(HANDOFF_LIB)]
set text [regsub {^/\*[^\n]*\*/\n} [read $file] ""]
close $file
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file "/* $::env(HANDOFF_HEADER) */\n$text"
close $file

# REPORT
set report [open $::env(HANDOFF_REPORT) w]
puts $report "corner $corner"
puts $report "setup_wns_ps [format %.2f [sta::worst_slack -max]]"
puts $report "hold_wns_ps [format %.2f [sta::worst_slack -min]]"
close $report
