# DESIGN
export DESIGN_NAME = ptw_top
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CONTEXTS ?= 13
export NUM_CORES = 8

# LIBRARIES
LIB_NLDM = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS = RVT LVT SLVT
VT_TAGS = R L SL
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export MACRO_LIB_FILES = $(LIB_NLDM)/fakeram_256x128.lib \
                         $(LIB_NLDM)/fakeram7_128x64.lib \
                         $(LIB_NLDM)/fakeram_32x46.lib
corner_libs = $(foreach vt,$(VT_FLAVORS), \
  $(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# DFFHQx4 and the other flops without a rising-edge scan twin are barred, so
# that every flop can later be swapped for SDFH. Scan flops and latches come
# only from the flow. The smallest drives are barred against congestion, as the
# platform does.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
export VERILOG_FILES = $(RTL_FILES)
# Flops with an asynchronous clear, which no scan flop has: the reset
# synchronizers and the TAP, which stay off the chains.
export ASYNC_FLOPS = u_reset_*.u_stage_* u_tap.*

# CONSTRAINTS
# The flow times all modes at once; sign-off reads each mode's files.
export FLOW_SDC_FILES = constraints/ptw_flow.sdc constraints/ptw_common.sdc \
                        constraints/ptw_functional_ports.sdc constraints/ptw_scan_ports.sdc
FUNCTIONAL_SDC = constraints/ptw_common.sdc constraints/ptw_functional_ports.sdc constraints/ptw_scan_held.sdc
export func_SDC = constraints/ptw_func.sdc $(FUNCTIONAL_SDC)
export capture_SDC = constraints/ptw_capture.sdc $(FUNCTIONAL_SDC)
export mbist_SDC = constraints/ptw_mbist.sdc $(FUNCTIONAL_SDC)
export shift_SDC = constraints/ptw_shift.sdc constraints/ptw_common.sdc constraints/ptw_scan_ports.sdc \
                   constraints/ptw_functional_held.sdc

# FLOORPLAN
export CORE_UTILIZATION = 66
export CORE_ASPECT_RATIO = 1.4
# The outline fixed at RTL freeze: the core that 66% gave on the frozen RTL,
# inside a die of 252.288 x 181.440 um.
export CORE_WIDTH = 247.968
export CORE_HEIGHT = 177.120
# Points that taps, scan, port buffers, the clock tree and repair may add by
# the final layout; both own utilization checks fail above the start plus
# these. The core is 43,920 um2 with 15,392 um2 of macros, so the start's
# 66% leaves 13,600 um2 of cells and taps. Growth of 24% to routing, the most
# that the sign-off command's closing notes give, makes 16,860 um2 (73.4%).
# Legalization has cost timing from 65% of the area beside the macros, which
# is 18,540 um2 of cells (77.4%). 10 points (76%) lies between the two.
export UTILIZATION_GROWTH = 10
export PLACE_SITE = asap7sc7p5t
export MACRO_CHANNEL_MIN = 14
export MACRO_PLACE_HALO = 2
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The signal pins of release 1.3, read from its committed abstract, so that
# every release keeps the footprint that the top routes to
export PIN_PLACEMENT = handoff/eco3/ptw_top.lef

# POWER GRID
# Bumps of each net on BUMP_PITCH, VDD BUMP_OFFSET from VSS in x and y, VSS
# BUMP_STRAP_OFFSET from the core origin. The M8 and M9 mesh straps are
# BUMP_STRAP_WIDTH wide, the layers' maximum.
export PDN_TCL = flow/pdn.tcl
export BUMP_PITCH = 50
export BUMP_OFFSET = 25
export BUMP_STRAP_WIDTH = 2.0
export BUMP_STRAP_OFFSET = 12.5

# PLACEMENT
export PLACE_DENSITY = 0.72
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
export SETUP_SLACK_MARGIN = 0
export SCAN_CHAINS = 16
# The TAP and reset synchronizer flops have asynchronous clears, so no scan
# twin: they stay off the chains by cell. Further flops by name pattern:
export SCAN_EXCLUDE =
# Synchronizer first stages, which no chain may end on
export SCAN_SYNC_FIRST = *.stage_0*
export LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 32

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Corners of the repair stages, slow first. Each corner reads its own
# $(CORNER)_LIB_FILES.
export FLOW_CORNERS = slow fast
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 50
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The builder aims its slew at the register pins only. Without a bound on the
# wire between its buffers, inner pins of the tree reached 90 ps at TT. At
# 80 um the worst inner pin read 66 ps at SS, for 45 ps more insertion.
export CTS_BUFFER_DISTANCE = 80
# Macros hang on the register tree MACRO_CLOCK_LEAD ahead of the register
# mean at FF, through one buffer each. The allowance covers that buffer and
# its wire, and earliness beyond it is priced at this many um per ps.
export MACRO_CLOCK_PIN = clk
export MACRO_CLOCK_LEAD = 50
# With the macros derated by the kit's corner spread, the group tag read,
# compare and way select reach the data macros' address and the valid,
# reservation and LRU registers in one cycle with no slack to spare, and the
# host cache's tag read reaches its valid registers with little more. The tag
# macros take earlier taps and faster repeaters, and the group data macros
# later taps, which their inputs and hold at FF can afford (runs/release14.rst).
export MACRO_CLOCK_LEADS = u_gc_tag_* 85 u_htc_tag_* 75 u_gc_data_* 30
export MACRO_CLOCK_ALLOWANCE = 20
export MACRO_CLOCK_EARLY_COST = 2
export MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_BUFFERS = u_gc_tag_* BUFx8_ASAP7_75t_L u_htc_tag_* BUFx8_ASAP7_75t_L
# Repeaters of the same cell on the way from the tap, one every this many um
export MACRO_CLOCK_STEP = 40
# Drivers in the trees whose pins read more than this at the slow corner from
# placement parasitics step up a size, or split their loads at the largest
# size (flow/clock_sizing.tcl). Routing added up to 16 ps to that estimate on
# the longest tree nets of run 15, so 45 ps leaves the specification's 60 ps.
export CLOCK_SIZING_SLEW = 45
export CLOCK_PORT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_SPLIT_BUFFER = BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10

# ROUTING STAGES
# Pin access takes M2 and M3, so they keep the platform's 0.25. At 0.25 the
# horizontal M4 and M6 overflowed by 5,020 tracks in the middle of the core,
# and the detailed router still found room there, so the layers above keep
# 0.10. M6 takes none: over the macros it is the only horizontal signal
# layer, no pin lies on it, and the vias of the straps through it are
# blockages already. At 0.10 global route left 34 edges one track over, all
# of them horizontal, at the macros' pin edges and over u_gc_data_4 and
# u_wc_data_1, while the detailed router found room there with no violation.
export ROUTING_LAYER_ADJUSTMENTS = M2-M3 0.25 M4-M5 0.10 M6 0.0 M7 0.10
export ANTENNA_RATIO_MARGIN = 10
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Rows take the fill of their cells' threshold flavor.
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach tag,$(VT_TAGS),$(foreach master,$(FILL_MASTERS),$(master)_ASAP7_75t_$(tag)))

# ECO
# On extracted wires hold repair mends only what fails. With the clock tree's
# 10 ps of hold margin it padded 2,402 ends that met hold and cost 14 ps of
# setup. Setup keeps 20 ps, since the final timing read 12 ps below what the
# ECO's own repair saw on the first routed runs.
export ECO_SETUP_MARGIN = 20
export ECO_HOLD_MARGIN = 0
# Clock drivers whose pins read more than this at SS on the extracted wires
# step up a size, 5 ps under the specification's 60 ps for the wires that
# the ECO routes again.
export ECO_CLOCK_SLEW = 55
# Hand edits, sourced after the ECO's timing repair
export ECO_EDITS ?= flow/eco_edits.tcl
export ECO_SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R
export ECO_SCAN_OUT_BUFFERS = 2
