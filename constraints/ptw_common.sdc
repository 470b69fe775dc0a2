# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" {axi_* inv_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# PORT CLOCKS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]
set tck_outside [at_mean_arrival tck]

# JTAG
set tck_budget [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tck_outside -max $tck_budget [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tck_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# RESETS
# The three resets are asynchronous to every clock and reach only the reset
# synchronizers and, in test mode, their bypass. Each is bounded by its own
# clock's period, from its pin, over the delay given at the pin. Their delays
# name the clock alone: the bounds ignore clock latency, and a reference pin
# would add the tree's insertion delay to the start of each reset path, which
# cost the paths from rst_n to the output ports about 300 ps at SS.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [get_property [get_clocks clk] period]
set_max_delay -ignore_clock_latency -from [get_ports presetn] [get_property [get_clocks pclk] period]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [get_property [get_clocks tck] period]
# No hold relation exists between an asynchronous reset and a clock.
set_false_path -hold -from [get_ports {rst_n presetn trst_n}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MACRO DERATES
# The fakeram macros have a typical view only, so every corner times them on
# it. At SS and FF their delays take the kit's own corner spread of register
# clock-to-output (scripts/corner_spread.py --floor-ps 50 on the flow's SS, TT
# and FF libraries, 4,337 entries). SS/TT is at most 1.598 and FF/TT at least
# 0.673. These derates replace the 5% OCV on the macros, so it is multiplied
# in, which gives 1.68 late at SS and 0.63 early at FF. The other side keeps
# the 10% that a typical-only view needs.
# OpenSTA scales setup by the late check derate and hold by the early one.
# The kit's setup and hold entries of 50 ps and more, the size of the macros'
# own, reach 1.56 and 1.39 times TT at SS, so both checks take 1.68 there. At
# FF hold reaches 1.058 times TT, which with OCV gives 1.11.
set macro_derates {
  slow {late 1.68 early 0.90 setup 1.68 hold 1.68}
  fast {late 1.10 early 0.63 setup 1.10 hold 1.11}
  both {late 1.68 early 0.63 setup 1.68 hold 1.11}
  typical {late 1.10 early 0.90}
}

# Sign-off names its corner. The flow's sessions load FLOW_CORNERS, and with
# both loaded one derate serves both, so they take late from SS and early
# from FF, the pessimistic pair. SS hold into the macros is then judged only
# in single-corner sessions. make exports FLOW_CORNERS to every recipe, so a
# corner counts only where its libraries are loaded.
set macro_corner typical
if {[info exists ::env(SIGNOFF_CORNER)]} {
  if {$::env(SIGNOFF_CORNER) eq "SS"} {
    set macro_corner slow
  } elseif {$::env(SIGNOFF_CORNER) eq "FF"} {
    set macro_corner fast
  }
} elseif {[info exists ::env(FLOW_CORNERS)]} {
  set macro_loaded {}
  foreach {macro_flow_corner macro_kit_corner} {slow SS fast FF} {
    if {$macro_flow_corner in $::env(FLOW_CORNERS) && [llength [get_libs -quiet *_${macro_kit_corner}_*]] > 0} {
      lappend macro_loaded $macro_flow_corner
    }
  }
  if {[llength $macro_loaded] == 2} {
    set macro_corner both
  } elseif {[llength $macro_loaded] == 1} {
    set macro_corner $macro_loaded
  }
}
set macro_figures [dict get $macro_derates $macro_corner]
set macro_cells [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay [dict get $macro_figures late] $macro_cells
set_timing_derate -early -cell_delay [dict get $macro_figures early] $macro_cells
if {[dict exists $macro_figures setup]} {
  set_timing_derate -late -cell_check [dict get $macro_figures setup] $macro_cells
  set_timing_derate -early -cell_check [dict get $macro_figures hold] $macro_cells
}
