# SCAN OUTPUTS OF PCLK CHAINS
# The flow cannot time hold from a pclk register to a scan output, which is
# timed on clk: the two share no common period at 851 ps and 4 ns. In shift
# mode both run from one source, and the pclk tree arrives over 100 ps before
# the clk registers' mean at FF, so such a chain's last path missed hold.
# Each scan output whose chain ends on a pclk register gets one more buffer.
set block [ord::get_db_block]
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}
foreach port [get_ports scan_out*] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set last [register_behind $net]
  if {$last eq "NULL"} {
    error "ECO [get_full_name $port] is not driven through buffers from a register"
  }
  set clocks [lmap clock [get_property [get_pins [$last getName]/CLK] clocks] {get_name $clock}]
  if {"pclk" ni $clocks} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_SCAN_OUT_BUFFER) -net [$net getName] -buffer_name scan_out_hold
  puts "ECO hold buffer on [get_full_name $port], whose chain ends on [$last getName]"
}
