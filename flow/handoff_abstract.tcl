source flow/load.tcl
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, since the top routes
# nothing across the block. Signal pins stay open at the edges and the supply
# pins on M9.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
