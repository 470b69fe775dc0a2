# MODEL PORTS
# Read last when the Liberty timing models are written (flow/handoff.mk), in
# place of the functional mode's bounds on the resets and the held scan pins.
# Those bounds ignore clock latency, and a Liberty model has no arc for such a
# bound: every arc of the model counts from the clock at the block's pin and
# takes the tree's latency into account, so a model written under the bounds
# showed the top up to 296 ps more slack than the bound gives (run 14). Here
# each such port gets its budget as a delay relative to its own clock at the
# registers' mean arrival, as every other port has. A top whose registers see
# the same mean arrival then gives each such path the same clock period that
# the bound gives it, and the model's arcs and flat timing under these
# constraints count the same paths the same way.
source /opt/signoff/sdc.tcl

# Resets: each within its own clock's period from its pin, as in the mode's
# bound. Their hold exceptions stand, since no hold relation exists between
# an asynchronous reset and a clock.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival pclk] 0 [get_ports presetn]
set_input_delay {*}[at_mean_arrival tck] 0 [get_ports trst_n]

# Held scan pins: scan_in keeps the clock-relative delay of the mode's own
# files. A clock-to-output arc carries the earliest change of a pin beside the
# latest, and the top times its own hold against it, so scan_out keeps its
# minimum paths here: the mode's hold exception on it, which says that the
# tester ignores the pin outside shift, is left out. Each scan_out is timed
# against the clock of the register that ends its chain, since the last chain
# ends on pclk registers and a model arc counts from the launching clock.
set model_pclk_registers [all_registers -clock pclk -cells]
set model_reference(clk) [at_mean_arrival clk]
set model_reference(pclk) [at_mean_arrival pclk]
foreach port [get_ports scan_out*] {
  set clock clk
  foreach start [get_fanin -to $port -startpoints_only -only_cells] {
    if {[lsearch -exact $model_pclk_registers $start] >= 0} {
      set clock pclk
    }
  }
  set_output_delay {*}$model_reference($clock) 0 $port
}
