# CORNERS
# Each corner reads its own cell libraries. The macros have only a typical
# view, which serves every corner under the SDC's 10% derate.
set corners $::env(FLOW_CORNERS)
define_corners {*}$corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach corner $corners {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner $corner $lib
  }
}
set_thread_count $::env(NUM_CORES)
