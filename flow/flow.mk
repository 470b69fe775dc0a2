include flow/config.mk

FLOW_DIR ?= build/flow
RTL_FILES ?= rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RESULTS_DIR = $(FLOW_DIR)
export REPORTS_DIR = $(FLOW_DIR)/reports
export SYNTH_NETLIST = $(FLOW_DIR)/1_synth.v
export SYNTH_STAGES = $(FLOW_DIR)/1_synth_stages
export PYTHON ?= python3
FLOW_SETTINGS = flow/flow.mk

# Settings that each stage reads, hashed with its files.
LIBRARY_VARS = SYNTH_RUN PNR_RUN DESIGN_NAME NUM_CORES TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES MACRO_LIB_FILES
SYNTH_VARS = $(LIBRARY_VARS) NUM_CONTEXTS DONT_USE_CELLS SYNTH_LEAK_PRICE
FLOORPLAN_VARS = $(LIBRARY_VARS) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH CORE_HEIGHT PLACE_SITE MACRO_CHANNEL_MIN \
  MACRO_PLACE_HALO TAP_CELL_NAME TAPCELL_DISTANCE IO_PLACER_H IO_PLACER_V BUMP_PITCH BUMP_OFFSET \
  BUMP_STRAP_WIDTH BUMP_STRAP_OFFSET PIN_PLACEMENT
PLACE_VARS = $(LIBRARY_VARS) DONT_USE_CELLS PLACE_DENSITY PORT_BUFFER_CELL SETUP_SLACK_MARGIN \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
SCAN_VARS = $(LIBRARY_VARS) SCAN_EXCLUDE SCAN_SYNC_FIRST SCAN_CHAINS LOCKUP_CELL SCAN_BUFFER_CELL \
  SCAN_ENABLE_FANOUT PORT_BUFFER_CELL
values = $(foreach var,$(1),$(var)=$($(var)))
FLOW_SDC = $(FLOW_SDC_FILES)

.PHONY: flow flow-synth flow-floorplan flow-place flow-timing flow-check flow-picture flow-early flow-clean FORCE
FORCE:

# HASHED INPUTS
# A stage is redone when the content of its inputs changes: each stage depends
# on a hash file that is rewritten only when the hash of its inputs differs.
# $(call inputs_hash,stage,files,words)
define inputs_hash
$(FLOW_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call run_stage,name,command)
define run_stage
	@echo "FLOW $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/reports/runtime.txt; \
	else \
	  rm -f $$@; tail -20 $(FLOW_DIR)/logs/$(1).log; echo "FLOW $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# SYNTHESIS
$(eval $(call inputs_hash,1_synth,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(SYNTH_VARS)) $(RTL_FILES)))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	@rm -rf $(SYNTH_STAGES)
	$(call run_stage,1_synth,$(SYNTH_RUN))
flow-synth: $(FLOW_DIR)/1_synth.v

# FLOORPLAN
$(eval $(call inputs_hash,2_floorplan,$(FLOW_DIR)/1_synth.v flow/load.tcl flow/floorplan.tcl $(PDN_TCL) $(FLOW_SDC) $(FLOW_SETTINGS) $(PIN_PLACEMENT),$(call values,$(FLOORPLAN_VARS))))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(PNR_RUN) flow/floorplan.tcl)
flow-floorplan: $(FLOW_DIR)/2_floorplan.odb

# PLACEMENT
$(eval $(call inputs_hash,3_1_scan_swap,$(FLOW_DIR)/2_floorplan.odb flow/load.tcl flow/scan_swap.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(FLOW_DIR)/3_1_scan_swap.odb: $(FLOW_DIR)/3_1_scan_swap.hash
	$(call run_stage,3_1_scan_swap,$(PNR_RUN) flow/scan_swap.tcl)

$(eval $(call inputs_hash,3_2_global_place,$(FLOW_DIR)/3_1_scan_swap.odb flow/load.tcl flow/global_place.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(PLACE_VARS))))
$(FLOW_DIR)/3_2_global_place.odb: $(FLOW_DIR)/3_2_global_place.hash
	$(call run_stage,3_2_global_place,$(PNR_RUN) flow/global_place.tcl)

$(eval $(call inputs_hash,3_3_scan_stitch,$(FLOW_DIR)/3_2_global_place.odb flow/load.tcl flow/scan_stitch.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(FLOW_DIR)/3_3_scan_stitch.odb: $(FLOW_DIR)/3_3_scan_stitch.hash
	$(call run_stage,3_3_scan_stitch,$(PNR_RUN) flow/scan_stitch.tcl)

$(eval $(call inputs_hash,3_place,$(FLOW_DIR)/3_3_scan_stitch.odb flow/load.tcl flow/detail_place.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(PLACE_VARS))))
$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.hash
	$(call run_stage,3_place,$(PNR_RUN) flow/detail_place.tcl)
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb
flow-place: $(FLOW_DIR)/3_place.odb

# TIMING AFTER PLACEMENT
TIMING_MODES = func capture mbist shift
define timing_mode
$(eval $(call inputs_hash,3_timing_$(1),$(FLOW_DIR)/3_place.odb flow/load.tcl flow/timing.tcl $($(1)_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS))))
$(FLOW_DIR)/reports/3_timing_$(1).txt: $(FLOW_DIR)/3_timing_$(1).hash
	$$(call run_stage,3_timing_$(1),env TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" $$(PNR_RUN) flow/timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_mode,$(mode))))

# Failing paths by cause: logic depth, placement or macro paths.
$(FLOW_DIR)/reports/3_path_groups_%.txt: $(FLOW_DIR)/reports/3_timing_%.txt scripts/path_groups.py
	$(PYTHON) scripts/path_groups.py $(FLOW_DIR)/reports/3_paths_full_$*.txt --mode $* > $@

# SCAN CHAIN DESCRIPTION
$(eval $(call inputs_hash,3_scan_chains,$(FLOW_DIR)/4_cts.odb flow/load.tcl scripts/scan_chains.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(FLOW_DIR)/scan_chains.json: $(FLOW_DIR)/3_scan_chains.hash
	$(call run_stage,3_scan_chains,$(PNR_RUN) scripts/scan_chains.tcl)

flow-timing: $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/reports/3_timing_$(mode).txt $(FLOW_DIR)/reports/3_path_groups_$(mode).txt) \
  $(FLOW_DIR)/scan_chains.json

# OWN CHECKS
flow-check: flow-timing
	$(PYTHON) scripts/check_floorplan.py --flow-dir $(FLOW_DIR) --config flow/config.mk --pdn $(PDN_TCL) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/3_place.def

# PICTURE
flow-picture: runs/layout.png
# The router draws no picture, so OpenROAD draws it from the placed DEF.
runs/layout.png: $(FLOW_DIR)/3_place.def scripts/layout_picture.tcl scripts/shrink_picture.py
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_FILE=$(FLOW_DIR)/layout.ppm \
	  PICTURE_WIDTH=2700 openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/logs/layout_picture.log 2>&1
	$(PYTHON) scripts/shrink_picture.py $(FLOW_DIR)/layout.ppm $@ --factor 3

# EARLY SIGN-OFF
flow-early: $(FLOW_DIR)/3_place.def
	signoff run signoff/ptw.toml --early $(FLOW_DIR)/3_place.def

flow: flow-check flow-picture

flow-clean:
	rm -rf $(FLOW_DIR)

# CLOCK TREE AND ROUTING
# Each stage's wall time and peak memory end its log.
STAGE_TIME = /usr/bin/time -f "STAGE wall_s %e peak_kb %M"
ROUTE_VARS = $(LIBRARY_VARS) FLOW_CORNERS FAST_LIB_FILES DONT_USE_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_VARS = $(ROUTE_VARS) PNR_CTS_OPTIONS CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW CTS_BUF_LIST MACRO_CLOCK_PIN MACRO_CLOCK_LEAD MACRO_CLOCK_LEADS \
  MACRO_CLOCK_ALLOWANCE MACRO_CLOCK_EARLY_COST MACRO_CLOCK_BUFFER MACRO_CLOCK_BUFFERS MACRO_CLOCK_STEP CTS_BUFFER_DISTANCE \
  CLOCK_SIZING_SLEW CLOCK_PORT_BUFFER CLOCK_SPLIT_BUFFER
ROUTE_SCRIPTS = flow/corners.tcl $(PNR_SETTINGS) $(FLOW_SDC) $(FLOW_SETTINGS)

$(eval $(call inputs_hash,4_cts,$(FLOW_DIR)/3_place.odb flow/clock_tree.tcl flow/scan_reorder.tcl flow/clock_sizing.tcl $(ROUTE_SCRIPTS),$(call values,$(CTS_VARS))))
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	$(call run_stage,4_cts,$(STAGE_TIME) $(PNR_RUN) flow/clock_tree.tcl)

$(eval $(call inputs_hash,5_1_grt,$(FLOW_DIR)/4_cts.odb flow/global_route.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS) ROUTING_LAYER_ADJUSTMENTS ANTENNA_RATIO_MARGIN)))
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.hash
	$(call run_stage,5_1_grt,$(STAGE_TIME) $(PNR_RUN) flow/global_route.tcl)

$(eval $(call inputs_hash,5_2_route,$(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.hash
	$(call run_stage,5_2_route,$(STAGE_TIME) $(PNR_RUN) flow/detail_route.tcl)

$(eval $(call inputs_hash,5_3_fill,$(FLOW_DIR)/5_2_route.odb flow/fill.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) FILL_CELLS)))
$(FLOW_DIR)/5_3_fill.odb: $(FLOW_DIR)/5_3_fill.hash
	$(call run_stage,5_3_fill,$(STAGE_TIME) $(PNR_RUN) flow/fill.tcl)

# ECO
# Timing repair and hand edits (ECO_EDITS) on the routed database. The stage
# is part of every flow, also with nothing to mend.
ECO_FILES = $(FLOW_DIR)/5_3_fill.odb flow/eco.tcl $(ECO_EDITS) $(ROUTE_SCRIPTS)
ECO_VARS = $(ROUTE_VARS) PNR_EXTRACT_KEEP_FAULTS FILL_CELLS RCX_RULES ECO_EDITS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SCAN_OUT_BUFFER ECO_SCAN_OUT_BUFFERS ECO_CLOCK_SLEW CLOCK_SPLIT_BUFFER
$(eval $(call inputs_hash,5_4_eco,$(ECO_FILES),$(call values,$(ECO_VARS))))
$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_4_eco.hash
	$(call run_stage,5_4_eco,$(STAGE_TIME) env EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" $(PNR_RUN) flow/eco.tcl)

# FINAL
$(eval $(call inputs_hash,6_final,$(FLOW_DIR)/5_4_eco.odb flow/final.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) PNR_EXTRACT_KEEP_FAULTS FILL_CELLS RCX_RULES TAP_CELL_NAME)))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash
	$(call run_stage,6_final,$(STAGE_TIME) env FLOW_CORNERS=slow EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" $(PNR_RUN) flow/final.tcl)
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

# Each mode and corner is timed in a session of its own.
FINAL_CORNERS = slow fast
define final_timing
$(eval $(call inputs_hash,6_timing_$(1)_$(2),$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/final_timing.tcl flow/corners.tcl $($(1)_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS) FAST_LIB_FILES)))
$(FLOW_DIR)/reports/6_timing_$(1)_$(2).txt: $(FLOW_DIR)/6_timing_$(1)_$(2).hash
	$$(call run_stage,6_timing_$(1)_$(2),env FLOW_CORNERS=$(2) TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" $$(PNR_RUN) flow/final_timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call final_timing,$(mode),$(corner)))))

# Clock figures of the tree and of the final layout, a corner a session.
CLOCK_CORNERS = typical slow fast
# $(call clock_report,stage,corner,parasitics)
define clock_report
$(eval $(call inputs_hash,$(1)_clock_$(2),$(FLOW_DIR)/$(1).odb $(3) flow/clock_report.tcl flow/corners.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS) CTS_WIRE_LAYER)))
$(FLOW_DIR)/reports/$(1)_clock_$(2).txt: $(FLOW_DIR)/$(1)_clock_$(2).hash
	$$(call run_stage,$(1)_clock_$(2),env FLOW_CORNERS=$(2) CLOCK_REPORT_STAGE=$(1) $(if $(3),CLOCK_REPORT_SPEF=$(3)) $$(PNR_RUN) flow/clock_report.tcl)
endef
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,4_cts,$(corner),)))
$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_report,6_final,$(corner),$(FLOW_DIR)/6_final.spef)))

FINAL_REPORTS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(FLOW_DIR)/reports/6_timing_$(mode)_$(corner).txt)) \
  $(foreach stage,4_cts 6_final,$(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/reports/$(stage)_clock_$(corner).txt))
.PHONY: flow-cts flow-route flow-final flow-routed-check
flow-cts: $(FLOW_DIR)/4_cts.odb $(foreach corner,$(CLOCK_CORNERS),$(FLOW_DIR)/reports/4_cts_clock_$(corner).txt)
flow-route: $(FLOW_DIR)/5_2_route.odb
flow-final: $(FLOW_DIR)/6_final.odb $(FINAL_REPORTS)

# ROUTED CHECKS
# A miss passes only where signoff/pending lists its key.
ROUTED_CHECKS = router_drc routed_slack routed_overflow unrouted_nets
flow-routed-check: flow-final
	@status=0; for check in $(ROUTED_CHECKS); do \
	  scripts/listed_miss.sh $$check $(PYTHON) scripts/routed_check.py $$check \
	    --flow-dir $(FLOW_DIR) --modes $(TIMING_MODES) --corners $(FINAL_CORNERS) || status=1; \
	done; exit $$status
