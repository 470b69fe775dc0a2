source flow/load.tcl
read_db $::env(RESULTS_DIR)/3_1_scan_swap.odb
foreach sdc $::env(FLOW_SDC_FILES) {
  read_sdc $sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_2_global_place.odb
