# LIBRARIES
# One corner alone, so the SDF carries that corner's delays and limits.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SDF_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
set_thread_count $::env(NUM_CORES)

# NETLIST AND PARASITICS
read_verilog $::env(SDF_NETLIST)
link_design $::env(DESIGN_NAME)
# Port loads and drivers as in the mode constraints. No case analysis is
# read, so that every arc keeps its delay whatever mode the bench runs in.
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {axi_* inv_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
read_spef $::env(SDF_SPEF)

# SDF
write_sdf -divider . -digits 4 -no_version -compute_unused_arcs $::env(SDF_OUT)
report_parasitic_annotation
