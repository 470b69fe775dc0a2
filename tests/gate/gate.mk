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
GATE_PACKAGES ?= rtl/ptw_pkg.sv tb/ptw_fault_pkg.sv
# The design file whose bench the BIST runs use
GATE_DESIGN ?= design.json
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

# PORT FENCE X CHECK
# Each port fenced in turn with every input at X, then each port's req_valid
# alone at X with no fence, which must show an unknown control output. The
# package is the release's.
FENCE_DIR = $(GATE_DIR)/fence_xcheck
FENCE_PACKAGES = $(GATE_PACKAGES)
FENCE_SIM = timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(FENCE_DIR)/files.f $(GATE_SIM_TOP) fence_xcheck_tb

.PHONY: fence-xcheck
fence-xcheck: release-src
	$(PYTHON) scripts/fence_xcheck.py prepare --netlist $(NETLIST) --work $(FENCE_DIR) \
	  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --sources $(FENCE_PACKAGES) \
	  --bench tests/gate/fence_xcheck_tb.sv --test-mode-cell '$(TEST_MODE_CELL)'
	runs=""; \
	for port in 0 1 2 3; do \
	  $(FENCE_SIM) +floating_port=$$port > $(FENCE_DIR)/fenced$$port.log 2>&1; \
	  runs="$$runs --fenced fenced$$port $$port $$?"; \
	done; \
	for port in 0 1 2 3; do \
	  $(FENCE_SIM) +floating_port=$$port +floating=valid +fence=0000 > $(FENCE_DIR)/open$$port.log 2>&1; \
	  runs="$$runs --open open$$port $$port $$?"; \
	done; \
	$(PYTHON) scripts/fence_xcheck.py check --work $(FENCE_DIR) $$runs

# BIST ON THE NETLIST
# March C- through APB and through the TAP, from X. BIST_FAULT=MACRO,ROW,COLUMN,VALUE
# adds a stuck-at fault to the bench's list, which must make the check fail.
BIST_DIR = $(GATE_DIR)/bist
BIST_FAULT ?=
BIST_SIM = timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(BIST_DIR)/files.f \
  $(GATE_SIM_TOP) ptw_tb $(GATE_SIM_TOP) bist_monitor $(if $(BIST_FAULT),+bist_fault=$(BIST_FAULT))
bist-gate:
	$(PYTHON) scripts/bist_gate.py prepare --netlist $(NETLIST) --work $(BIST_DIR) --kit-models $(KIT_MODELS) \
	  --design $(GATE_DESIGN) --sources $(firstword $(GATE_PACKAGES)) --monitor tests/gate/bist_monitor.sv
	$(BIST_SIM) +test=bist_apb > $(BIST_DIR)/bist_apb.log 2>&1; apb=$$?; \
	$(BIST_SIM) +test=tap > $(BIST_DIR)/tap.log 2>&1; tap=$$?; \
	$(PYTHON) scripts/bist_gate.py check --work $(BIST_DIR) --run bist_apb apb $$apb --run tap tap $$tap

# SCAN CAPTURE AT SPEED
# SDF of the netlist at one corner, then a load, one capture on clk at its
# period and an unload, with the SDF and in zero delay.
# CAPTURE_BAD_CHAIN=N simulates a copy of the netlist with scan_in[N] and
# scan_in[N+1] exchanged, which must make the check fail.
CAPTURE_DIR = $(GATE_DIR)/scan_capture
CAPTURE_SPEF ?= $(dir $(NETLIST))6_final.spef
CAPTURE_SDF_DIR ?= $(CAPTURE_DIR)/sdf
CAPTURE_SEED ?= 20261224
# A shorter period must make the check fail.
CAPTURE_PERIOD_PS ?= 851
CAPTURE_BAD_CHAIN ?=

$(CAPTURE_SDF_DIR)/$(DESIGN_NAME)_%.sdf: $(NETLIST) $(CAPTURE_SPEF) scripts/scan_capture_sdf.tcl
	@mkdir -p $(CAPTURE_SDF_DIR)
	env SDF_LIB_FILES="$(call corner_libs,$*)" SDF_NETLIST=$(NETLIST) SDF_SPEF=$(CAPTURE_SPEF) SDF_OUT=$@.new \
	  $(PNR_RUN) scripts/scan_capture_sdf.tcl > $(CAPTURE_SDF_DIR)/sdf_$*.log 2>&1 \
	  || { rm -f $@.new; tail -20 $(CAPTURE_SDF_DIR)/sdf_$*.log; exit 1; }
	mv $@.new $@

# SS is run with the SDF's maximum delays and FF with its minimum.
CAPTURE_DELAY_SS = max
CAPTURE_DELAY_FF = min
CAPTURE_FILES = $(CAPTURE_WORK)/files.f
CAPTURE_ARGS = $(GATE_SIM_TOP) scan_capture_tb +shift_cycles=$$(cat $(CAPTURE_WORK)/shift_cycles) \
  +flush_cycles=$$(cat $(CAPTURE_WORK)/flush_cycles) +seed=$(CAPTURE_SEED) \
  +capture_period_ps=$(CAPTURE_PERIOD_PS)
CAPTURE_PREPARE = $(PYTHON) scripts/scan_capture.py prepare --netlist $(NETLIST) --work $(CAPTURE_WORK) \
  --kit-models $(KIT_MODELS) --macro-models $(MACRO_MODELS) --sources $(GATE_PACKAGES) \
  --bench tests/gate/scan_capture_tb.sv --description $(CHAIN_DESCRIPTION) \
  $(if $(CAPTURE_BAD_CHAIN),--bad-chain $(CAPTURE_BAD_CHAIN))

.PHONY: scan-capture-ss scan-capture-ff scan-capture-sdf
scan-capture-sdf: $(CAPTURE_SDF_DIR)/$(DESIGN_NAME)_SS.sdf $(CAPTURE_SDF_DIR)/$(DESIGN_NAME)_FF.sdf

# $(call scan_capture,target,corner)
define scan_capture
$(1): CAPTURE_WORK = $(CAPTURE_DIR)/$(2)
$(1): $(CAPTURE_SDF_DIR)/$(DESIGN_NAME)_$(2).sdf
	$$(CAPTURE_PREPARE)
	timeout $$(GATE_TIMEOUT) $$(GATE_SIM_RUN) $$(GATE_SIM_FILES) $$(CAPTURE_FILES) $$(CAPTURE_ARGS) \
	  +streams=$$(CAPTURE_WORK)/zero_delay.streams > $$(CAPTURE_WORK)/zero_delay.log 2>&1; zero=$$$$?; \
	timeout $$(GATE_TIMEOUT) $$(GATE_SIM_TIMED_RUN) $$(GATE_SIM_FILES) $$(CAPTURE_FILES) $$(CAPTURE_ARGS) \
	  $$(call gate_sim_sdf,$$(CAPTURE_DELAY_$(2)),scan_capture_tb.dut,$$<) \
	  $$(call gate_sim_timing_report,$$(CAPTURE_WORK)/$(2).tchk) \
	  +streams=$$(CAPTURE_WORK)/$(2).streams > $$(CAPTURE_WORK)/$(2).log 2>&1; timed=$$$$?; \
	$$(PYTHON) scripts/scan_capture.py check --work $$(CAPTURE_WORK) --description $$(CHAIN_DESCRIPTION) \
	  --run zero_delay $$$$zero --run $(2) $$$$timed
endef
$(eval $(call scan_capture,scan-capture-ss,SS))
$(eval $(call scan_capture,scan-capture-ff,FF))

# APB ACROSS PRESETN ON THE NETLIST
# From X: the apb_reset sweep, and the tap case, which reads the IDCODE and
# ends with the same sweep. The bench and its cases are the release's copy.
APB_GATE_DIR = $(GATE_DIR)/apb_reset
APB_GATE_PACKAGES = $(GATE_PACKAGES)
APB_GATE_TESTS = apb_reset tap
APB_GATE_SIM = timeout $(GATE_TIMEOUT) $(GATE_SIM_RUN) $(GATE_SIM_FILES) $(APB_GATE_DIR)/files.f $(GATE_SIM_TOP) ptw_tb

.PHONY: apb-gate
apb-gate: release-src
	$(PYTHON) scripts/apb_reset_gate.py prepare --netlist $(NETLIST) --work $(APB_GATE_DIR) \
	  --kit-models $(KIT_MODELS) --design $(GATE_DESIGN) --sources $(APB_GATE_PACKAGES)
	runs=""; \
	for test in $(APB_GATE_TESTS); do \
	  start=$$(date +%s); \
	  $(APB_GATE_SIM) +test=$$test > $(APB_GATE_DIR)/$$test.log 2>&1; status=$$?; \
	  runs="$$runs --run $$test $$status $$(( $$(date +%s) - start ))"; \
	done; \
	$(PYTHON) scripts/apb_reset_gate.py check --work $(APB_GATE_DIR) --cases $(RELEASE_SRC)/tests/cases $$runs
