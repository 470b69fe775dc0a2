include tools/sim.mk

# GATE-LEVEL CHECKS
PLACED_NETLIST = $(FLOW_DIR)/3_place.v
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
# The routed netlist once it exists, else the placed one
NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(PLACED_NETLIST))
GATE_DIR ?= build/gate
PYTHON ?= python3
GATE_TIMEOUT ?= 600
CHAIN_DESCRIPTION ?= $(dir $(NETLIST))scan_chains.json
TEST_MODE_CELL ?= u_tap.test_mode*

KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(sort $(wildcard tb/models/*.sv))
GATE_PACKAGES = rtl/ptw_pkg.sv tb/ptw_fault_pkg.sv
GATE_MODELS = --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --sources $(GATE_PACKAGES)

.PHONY: scan-shift reset-xcheck bist-gate

# SCAN SHIFT
SCAN_DIR = $(GATE_DIR)/scan_shift
scan-shift:
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(NETLIST) --work $(SCAN_DIR) \
	  $(GATE_MODELS) --bench tests/gate/scan_shift_tb.sv
	timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(SCAN_DIR)/files.f \
	  $(GATE_SIM_TOP) scan_shift_tb +shift_cycles=$$(cat $(SCAN_DIR)/shift_cycles) \
	  +streams=$(SCAN_DIR)/streams.txt > $(SCAN_DIR)/simulation.log 2>&1; \
	$(PYTHON) scripts/scan_shift.py check --work $(SCAN_DIR) --description $(CHAIN_DESCRIPTION) \
	  --simulation-status $$?

# RESET X CHECK
# Runs from X, zeros and ones
RESET_DIR = $(GATE_DIR)/reset_xcheck
RESET_SIM = timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(RESET_DIR)/files.f $(GATE_SIM_TOP) reset_xcheck_tb
reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py prepare --netlist $(NETLIST) --work $(RESET_DIR) \
	  $(GATE_MODELS) --bench tests/gate/reset_xcheck_tb.sv --test-mode-cell '$(TEST_MODE_CELL)'
	$(RESET_SIM) > $(RESET_DIR)/from_x.log 2>&1; from_x=$$?; \
	$(RESET_SIM) $(GATE_SIM_FROM_ZEROS) > $(RESET_DIR)/from_zeros.log 2>&1; from_zeros=$$?; \
	$(RESET_SIM) $(GATE_SIM_FROM_ONES) > $(RESET_DIR)/from_ones.log 2>&1; from_ones=$$?; \
	$(PYTHON) scripts/reset_xcheck.py check --work $(RESET_DIR) \
	  --runs from_x=$$from_x from_zeros=$$from_zeros from_ones=$$from_ones

# BIST ON THE NETLIST
# March C- through APB and through the TAP, from X. BIST_FAULT=MACRO,ROW,COLUMN,VALUE
# adds a stuck-at fault to the bench's list, which must make the check fail.
BIST_DIR = $(GATE_DIR)/bist
BIST_FAULT ?=
BIST_SIM = timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(BIST_DIR)/files.f \
  $(GATE_SIM_TOP) ptw_tb $(GATE_SIM_TOP) bist_monitor $(if $(BIST_FAULT),+bist_fault=$(BIST_FAULT))
bist-gate:
	$(PYTHON) scripts/bist_gate.py prepare --netlist $(NETLIST) --work $(BIST_DIR) --kit-models $(KIT_MODELS) \
	  --design design.json --sources rtl/ptw_pkg.sv --monitor tests/gate/bist_monitor.sv
	$(BIST_SIM) +test=bist_apb > $(BIST_DIR)/bist_apb.log 2>&1; apb=$$?; \
	$(BIST_SIM) +test=tap > $(BIST_DIR)/tap.log 2>&1; tap=$$?; \
	$(PYTHON) scripts/bist_gate.py check --work $(BIST_DIR) --run bist_apb apb $$apb --run tap tap $$tap
