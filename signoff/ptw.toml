include = ["signoff/ptw.limits.toml", "signoff/ptw.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the sixteen chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching places where a chain passes from one clock to the other"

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
