source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PNR_SETTINGS)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_3_fill.odb
