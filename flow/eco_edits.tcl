# SCAN OUTPUTS OF PCLK CHAINS
# The flow cannot time hold from a pclk register to a scan output, which is
# timed on clk: the two share no common period at 851 ps and 4 ns. In shift
# mode both run from one source, and the pclk tree arrives over 100 ps before
# the clk registers' mean at FF, so such a chain's last path missed hold.
# Each scan output whose chain ends on a pclk register gets ECO_SCAN_OUT_BUFFERS
# more buffers. One left that path 0.2 ps short in a release 1.4 layout.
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
  for {set count 0} {$count < $::env(ECO_SCAN_OUT_BUFFERS)} {incr count} {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    insert_buffer -buffer_cell $::env(ECO_SCAN_OUT_BUFFER) -net [$net getName] -buffer_name scan_out_hold
  }
  puts "ECO $::env(ECO_SCAN_OUT_BUFFERS) hold buffers on [get_full_name $port], whose chain ends on [$last getName]"
}
