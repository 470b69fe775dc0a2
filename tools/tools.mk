# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# SYNTHESIS OPTIONS
# Share by which the leakiest twin of a cell counts as larger
export SYNTH_LEAK_PRICE ?= 0.1

# COMMANDS
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl
PNR_RUN = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit
# laypnr's extraction leaves out the cut layers' resistance, even when the
# database gives it (tools/README.rst), so the extraction with via resistances
# runs in OpenROAD, from the final DEF.
VIA_EXTRACT_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
# Extraction option that keeps the parasitics of a layout with shorts or opens
PNR_EXTRACT_KEEP_FAULTS = -allow_connection_faults
# The router's own repair options for ECO 1's repair stage: no cell moves, no
# placing again and no register copies, so only the ECO's cells change
export PNR_ECO_REPAIR_OPTIONS = -skip_cell_moves -skip_placing_again -copy_registers off
# Settings of the router's own, sourced by every stage from the clock tree on
export PNR_SETTINGS = tools/pnr_settings.tcl
# The router's tree builder spends skew on timing unless its own -max_skew
# bounds it, and aims at register pins by its own -max_slew.
export PNR_CTS_OPTIONS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)

# EQUIVALENCE
# The checker refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real folder with its inputs one level below. The netlist is the
# last of the flow; with scan stitched, scan_en is held at 0 and the scan
# outputs are taken off both designs. The reference has x where the RTL leaves
# values open, so x is a don't-care, and the three resets are held for 20
# cycles, past the 16 that rst_n needs.
FLOW_DIR ?= build/flow
EQUIV_NETLIST ?= $(FLOW_DIR)/1_synth.v
EQUIV_DIR ?= $(FLOW_DIR)/eqcheck
EQUIV_CLOCKS = clk pclk tck
EQUIV_WALL_S ?= 3600
# Pairs of a used spare flop and its register, for a metal-only ECO
EQUIV_REGISTER_NAMES ?=
comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIBS = $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),'$(lib)')

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(FLOW_DIR)/1_synth.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/stages
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G NUM_CONTEXTS=$(NUM_CONTEXTS) \
	  $(foreach lib,$(LIB_FILES) $(MACRO_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	$(PYTHON) tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REGISTER_NAMES)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst '$(space)','$(comma)$(space)',$(EQUIV_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0, trst_n: 0}"; \
	  echo "reset_cycles: 20"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
