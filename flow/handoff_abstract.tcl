source flow/load.tcl
read_db $::env(HANDOFF_ODB)

# ABSTRACT
# Every layer in use is blocked over the whole die, since the top routes
# nothing across the block. Signal pins stay open at the edges.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# SUPPLY STRAPS
# The abstract gives the M8 straps only as slivers at the die edge and puts
# the M9 straps under the M9 blockage. The straps on both layers are listed
# here, and flow/handoff_lef.py makes them the supply pins and opens the
# blockage over them.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set straps [open $::env(HANDOFF_STRAPS) w]
puts $straps "die [expr {[[$block getDieArea] xMax] / double($micron)}] [expr {[[$block getDieArea] yMax] / double($micron)}]"
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        puts $straps "$net_name $layer [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]\
          [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
      }
    }
  }
}
close $straps
