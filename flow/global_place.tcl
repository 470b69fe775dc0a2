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

# Kit cells that the RTL instantiates stayed on their input ports, and repair
# later put others back there, so every load of a buffered input goes behind
# its buffer and the port nets are kept from repair. The scan ports are left
# to scan stitching, which builds their trees.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set buffer ""
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$buffer eq "" && [[$inst getMaster] getName] eq $::env(PORT_BUFFER_CELL) && [[$iterm getMTerm] getName] eq "A"} {
      set buffer $inst
    } else {
      lappend others $iterm
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set buffered [[$buffer findITerm Y] getNet]
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $buffered
  }
  $net setDoNotTouch 1
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(RESULTS_DIR)/3_2_global_place.odb
