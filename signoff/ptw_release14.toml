include = ["signoff/ptw.limits.toml", "signoff/ptw.sources.toml"]
design = "eco/design_release14.json"
# Release 1.4: a new layout of the release's copy of the sources (the frozen
# RTL with ECO 1's, ECO 3's and release 1.4's patches), with release 1.2's
# spare cells placed again on its routed database. The limits are included
# unchanged.

# The same patience as signoff/ptw.toml, whose comment gives the timing
# audits' times that set it.
patience = 8

[files]
synth = "build/release/1_synth.v"
def = "build/release/6_final.def"
gds = "build/release/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_func.sdc", "constraints/ptw_common.sdc", "constraints/ptw_functional_ports.sdc", "constraints/ptw_scan_held.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_shift.sdc", "constraints/ptw_common.sdc", "constraints/ptw_scan_ports.sdc", "constraints/ptw_functional_held.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ptw_capture.sdc", "constraints/ptw_common.sdc", "constraints/ptw_functional_ports.sdc", "constraints/ptw_scan_held.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ptw_mbist.sdc", "constraints/ptw_common.sdc", "constraints/ptw_functional_ports.sdc", "constraints/ptw_scan_held.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/src/tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["build/src/tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching places where a chain passes from one clock to the other"

[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arcache", "axi_arprot"]
reason = "every read is an INCR burst with the same cache and protection attributes (interface, AXI4 read master)"

[[allow]]
what = "unread_input"
names = ["core0_req_va[0]", "core0_req_va[1]", "core0_req_va[2]", "core0_req_va[3]", "core0_req_va[4]", "core0_req_va[5]",
         "core0_req_va[6]", "core0_req_va[7]", "core0_req_va[8]", "core0_req_va[9]", "core0_req_va[10]", "core0_req_va[11]",
         "core1_req_va[0]", "core1_req_va[1]", "core1_req_va[2]", "core1_req_va[3]", "core1_req_va[4]", "core1_req_va[5]",
         "core1_req_va[6]", "core1_req_va[7]", "core1_req_va[8]", "core1_req_va[9]", "core1_req_va[10]", "core1_req_va[11]",
         "core2_req_va[0]", "core2_req_va[1]", "core2_req_va[2]", "core2_req_va[3]", "core2_req_va[4]", "core2_req_va[5]",
         "core2_req_va[6]", "core2_req_va[7]", "core2_req_va[8]", "core2_req_va[9]", "core2_req_va[10]", "core2_req_va[11]",
         "core3_req_va[0]", "core3_req_va[1]", "core3_req_va[2]", "core3_req_va[3]", "core3_req_va[4]", "core3_req_va[5]",
         "core3_req_va[6]", "core3_req_va[7]", "core3_req_va[8]", "core3_req_va[9]", "core3_req_va[10]", "core3_req_va[11]"]
reason = "the byte offset inside the 4 KB page, which no translation uses; the port carries the whole address for the cores' convenience"

[[allow]]
what = "unread_input"
names = ["inv_req_data[0]", "inv_req_data[1]", "inv_req_data[2]", "inv_req_data[3]", "inv_req_data[4]", "inv_req_data[5]",
         "inv_req_data[6]", "inv_req_data[7]", "inv_req_data[8]", "inv_req_data[9]", "inv_req_data[10]", "inv_req_data[11]",
         "inv_req_data[78]", "inv_req_data[79]", "inv_req_data[80]", "inv_req_data[81]", "inv_req_data[82]", "inv_req_data[83]",
         "inv_req_data[84]", "inv_req_data[85]", "inv_req_data[86]", "inv_req_data[87]", "inv_req_data[88]", "inv_req_data[89]",
         "inv_req_data[90]", "inv_req_data[91]", "inv_req_data[92]", "inv_req_data[93]", "inv_req_data[94]", "inv_req_data[95]",
         "inv_req_data[96]", "inv_req_data[97]", "inv_req_data[98]", "inv_req_data[99]", "inv_req_data[100]", "inv_req_data[101]",
         "inv_req_data[102]", "inv_req_data[103]", "inv_req_data[104]", "inv_req_data[105]", "inv_req_data[106]", "inv_req_data[107]",
         "inv_req_data[108]", "inv_req_data[109]", "inv_req_data[110]", "inv_req_data[111]"]
reason = "the invalidation command's reserved bits 111:78 and the page offset in bits 11:0 (interface, invalidation command)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.bist_request", "u_apb_regs.bist_request_ack", "u_apb_regs.ctrl_enable", "u_apb_regs.err_request",
        "u_apb_regs.err_request_seen", "u_apb_regs.u_enable_sync.stage_1", "u_apb_regs.walker_idle_q", "u_mbist.done",
        "u_mbist.running", "u_tap.bist_request", "u_tap.bist_request_ack"]
reason = "request, acknowledge and status levels, each held until seen and taken through two flip-flops of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.u_stage_0", "u_reset_clk.u_stage_1"]
modes = ["func", "mbist"]
reason = "rst_n asserts the clk domain's reset at once and releases through the two stages of its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_pclk.u_stage_0", "u_reset_pclk.u_stage_1"]
modes = ["func", "mbist"]
reason = "presetn asserts the pclk domain's reset at once and releases through the two stages of its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "in test mode the tester drives both resets past their synchronizers, and changes them only while the clocks are stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously; trst_n is released while tms is high, so the controller stays in Test-Logic-Reset on the first tck edges"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.err_word"]
to = ["u_apb_regs.err_info", "u_apb_regs.err_status", "u_apb_regs.err_va_hi", "u_apb_regs.err_va_lo"]
reason = "the error word is held from the request until the synchronized acknowledge falls, and pclk loads it only on the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ptab_base_hi", "u_apb_regs.ptab_base_lo", "u_apb_regs.ptab_size", "u_apb_regs.port_fence"]
to = ["u_apb_regs.cfg_ptab_base", "u_apb_regs.cfg_ptab_size", "u_apb_regs.cfg_port_fence"]
reason = "software writes the table registers and PORT_FENCE only while ENABLE is 0, and clk copies them only while its synchronized ENABLE is low"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_apb_regs.bist_fail_q", "u_tap.dr_shift"]
reason = "the fail bits are final before done rises and held until the next run; pclk and tck take them only while their synchronized done is high"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "a chain that ends on a pclk register reaches scan_out, which the tester reads only in shift mode, where clk and pclk are timed together; in the other modes the port is ignored"

# The power workload: the walk storm by default, or BIST on all macros with
# -D workload=test=bist_apb -D window_start=bist_start_ns -D window_end=bist_end_ns
[vars]
workload = "test=storm"
window_start = "storm_start_ns"
window_end = "storm_end_ns"

# The feed points under the bumps are in signoff/ptw.sources.toml.
[power]
workload = "$workload"
from_ns = "$window_start"
to_ns = "$window_end"

# The release's hand-off views are compared with their committed copies
# beside the earlier releases'.
[[rebuilt]]
committed = "handoff/release14/ptw_top.lef"
built = "build/release/handoff/ptw_top.lef"

# The pins keep release 1.3's placement (flow/config.mk, PIN_PLACEMENT), so
# the abstract equals release 1.3's.
[[rebuilt]]
committed = "handoff/eco3/ptw_top.lef"
built = "build/release/handoff/ptw_top.lef"

[[rebuilt]]
committed = "handoff/release14/ptw_top_*.lib"
built = "build/release/handoff/ptw_top_*.lib"

# FROZEN
# The spare stage is judged against the flow's final layout.
[frozen]
start = "build/flow/6_final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the spare stage adds spare cells to the routed layout with no change of function, so every other cell, pin and clock-tree branch stays where it was"
# The spare groups are new cells in free sites, with their own tie nets, and
# the spare flops are new sinks on the leaf nets of clk and pclk nearest them.
except = ["spare*"]

# SPARE STAGE FIGURES
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "nets_rerouted"
