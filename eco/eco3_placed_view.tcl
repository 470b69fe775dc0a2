source flow/corners.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

# The floorplan rules read a placed view without fill, as the placement
# stage wrote it. Fill is removed in this session only; the database keeps it.
remove_fillers
write_def $::env(RESULTS_DIR)/5_1_place_nofill.def
