# ECO 1: CORE PORT FENCE
# The released rtl/, tb/ and model/ stay as they are. Their patched copy, with
# the cases that the patched generator writes, lives under ECO1_SRC.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/rtl_port_fence.patch eco/model_port_fence.patch eco/tb_port_fence.patch \
  eco/tb_mutants.patch)
ECO1_FROZEN = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

.PHONY: eco1-src

# A copy is made again when the content of the frozen files or the patches
# changes, not their dates.
$(ECO1_DIR)/src.hash: $(ECO1_FROZEN) $(ECO1_PATCHES) FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_FROZEN) $(ECO1_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/applied: $(ECO1_DIR)/src.hash
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO1_SRC)/model/gen_cases.py > $(ECO1_DIR)/cases.log
	printf '%s\n' $(ECO1_PATCHES) > $@

eco1-src: $(ECO1_SRC)/applied

# $(call eco_hash,stage,files,words)
define eco_hash
$(ECO1_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(ECO1_DIR)/logs $(ECO1_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call eco_stage,name,command)
define eco_stage
	@echo "ECO1 $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO1_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(ECO1_DIR)/reports/runtime.txt; \
	else \
	  rm -f $$@; tail -20 $(ECO1_DIR)/logs/$(1).log; echo "ECO1 $(1) failed, see $(ECO1_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# SYNTHESIS OF THE PATCHED RTL
# The release's synthesis script and settings, on the patched copy.
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_ENV = RTL_FILES="$(ECO1_RTL)" VERILOG_FILES="$(ECO1_RTL)" SYNTH_NETLIST=$(ECO1_DIR)/1_synth.v \
  SYNTH_STAGES=$(ECO1_DIR)/1_synth_stages REPORTS_DIR=$(ECO1_DIR)/reports
# The hash reads the patched RTL itself, so a bench-only patch leaves the
# synthesis and every stage after it as they are.
$(ECO1_RTL): $(ECO1_SRC)/applied ;
$(eval $(call eco_hash,1_synth,$(ECO1_RTL) tools/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(SYNTH_VARS))))
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.hash
	@rm -rf $(ECO1_DIR)/1_synth_stages
	$(call eco_stage,1_synth,env $(ECO1_SYNTH_ENV) $(SYNTH_RUN))

# CHANGED POINTS
# The equivalence run that lists them is in the tools' include.
include tools/eco.mk

# CONES
$(ECO1_DIR)/edits.txt: $(ECO1_DIR)/points.txt $(ECO1_DIR)/1_synth.v eco/eco1_cones.py
	$(PYTHON) eco/eco1_cones.py $(ECO1_DIR)/1_synth.v --points $(ECO1_DIR)/points.txt \
	  --new-registers $(ECO1_DIR)/new_registers.txt --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out $@.new > $(ECO1_DIR)/reports/cones.txt
	mv $@.new $@

# EDIT, PLACE AND GLOBAL ROUTE
# On the release's final database: the cones and new flops are added, joined
# and stitched, dead gates removed, new cells placed with every start cell
# locked, and the touched nets routed again globally.
ECO1_ENV = RESULTS_DIR=$(ECO1_DIR) REPORTS_DIR=$(ECO1_DIR)/reports
$(eval $(call eco_hash,5_1_grt,$(FLOW_DIR)/6_final.odb $(ECO1_DIR)/edits.txt eco/eco1_edit.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(ECO1_DIR)/5_1_grt.odb: $(ECO1_DIR)/5_1_grt.hash
	$(call eco_stage,5_1_grt,$(STAGE_TIME) env $(ECO1_ENV) FLOW_CORNERS=slow ECO1_START=$(FLOW_DIR)/6_final.odb \
	  ECO1_EDITS=$(ECO1_DIR)/edits.txt $(PNR_RUN) eco/eco1_edit.tcl)

# DETAILED ROUTE AND FILL
# The release's scripts, on the ECO's database.
$(eval $(call eco_hash,5_2_route,$(ECO1_DIR)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(ECO1_DIR)/5_2_route.odb: $(ECO1_DIR)/5_2_route.hash
	$(call eco_stage,5_2_route,$(STAGE_TIME) env $(ECO1_ENV) $(PNR_RUN) flow/detail_route.tcl)

$(eval $(call eco_hash,5_3_fill,$(ECO1_DIR)/5_2_route.odb flow/fill.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) FILL_CELLS)))
$(ECO1_DIR)/5_3_fill.odb: $(ECO1_DIR)/5_3_fill.hash
	$(call eco_stage,5_3_fill,$(STAGE_TIME) env $(ECO1_ENV) $(PNR_RUN) flow/fill.tcl)

# REPAIR
# Timing repair on the routed ECO with every start cell locked, so that only
# the ECO's own cells are resized and new buffers are placed around them.
ECO1_REPAIR_VARS = $(ROUTE_VARS) PNR_EXTRACT_KEEP_FAULTS PNR_ECO_REPAIR_OPTIONS FILL_CELLS RCX_RULES ECO_SETUP_MARGIN ECO_HOLD_MARGIN
$(eval $(call eco_hash,5_4_eco,$(ECO1_DIR)/5_3_fill.odb $(ECO1_DIR)/5_1_grt.odb eco/eco1_repair.tcl $(ROUTE_SCRIPTS),$(call values,$(ECO1_REPAIR_VARS))))
$(ECO1_DIR)/5_4_eco.odb: $(ECO1_DIR)/5_4_eco.hash
	$(call eco_stage,5_4_eco,$(STAGE_TIME) env $(ECO1_ENV) EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" \
	  ECO1_START=$(FLOW_DIR)/6_final.odb $(PNR_RUN) eco/eco1_repair.tcl)

# FINAL
$(eval $(call eco_hash,6_final,$(ECO1_DIR)/5_4_eco.odb flow/final.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) PNR_EXTRACT_KEEP_FAULTS FILL_CELLS RCX_RULES TAP_CELL_NAME)))
$(ECO1_DIR)/6_final.odb: $(ECO1_DIR)/6_final.hash
	$(call eco_stage,6_final,$(STAGE_TIME) env $(ECO1_ENV) FLOW_CORNERS=slow EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" $(PNR_RUN) flow/final.tcl)
$(ECO1_DIR)/6_final.def $(ECO1_DIR)/6_final.v $(ECO1_DIR)/6_final.spef: $(ECO1_DIR)/6_final.odb

# Each mode and corner in a session of its own, as in the release.
define eco1_timing
$(eval $(call eco_hash,6_timing_$(1)_$(2),$(ECO1_DIR)/6_final.odb $(ECO1_DIR)/6_final.spef flow/final_timing.tcl flow/corners.tcl $($(1)_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS) FAST_LIB_FILES)))
$(ECO1_DIR)/reports/6_timing_$(1)_$(2).txt: $(ECO1_DIR)/6_timing_$(1)_$(2).hash
	$$(call eco_stage,6_timing_$(1)_$(2),env $(ECO1_ENV) FLOW_CORNERS=$(2) TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" $$(PNR_RUN) flow/final_timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call eco1_timing,$(mode),$(corner)))))
ECO1_TIMING = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(ECO1_DIR)/reports/6_timing_$(mode)_$(corner).txt))

.PHONY: eco1-layout
eco1-layout: $(ECO1_TIMING)

# CHAIN DESCRIPTION
# Traced again from the ECO's final database, for the scan checks and the
# hand-off.
$(eval $(call eco_hash,scan_chains,$(ECO1_DIR)/6_final.odb scripts/scan_chains.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(ECO1_DIR)/scan_chains.json: $(ECO1_DIR)/scan_chains.hash
	$(call eco_stage,scan_chains,env RESULTS_DIR=$(ECO1_DIR) CHAINS_ODB=$(ECO1_DIR)/6_final.odb $(PNR_RUN) scripts/scan_chains.tcl)

# THE RELEASE'S RULES ON THE ECO
# The hand-off and gate-level rules run in a make of their own, pointed at the
# ECO's final files. -o keeps that make from rebuilding those files by the
# release's flow rules, and ECO1_DIR is moved there so that the rules above
# stay out of its way. What it builds is cleared whenever the final database
# changes.
ECO1_FINAL = $(addprefix $(ECO1_DIR)/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.json)
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_DIR) ECO1_DIR=$(ECO1_DIR)/none \
  HANDOFF_DIR=$(ECO1_DIR)/handoff GATE_DIR=$(ECO1_DIR)/gate OWN_CHECK_DIR=$(ECO1_DIR)/checks \
  RTL_FILES="$(ECO1_RTL)" GATE_DESIGN=eco/design.json \
  BIST_RTL_DIR=$(ECO1_SRC)/rtl GATE_PACKAGES="$(ECO1_SRC)/rtl/ptw_pkg.sv $(ECO1_SRC)/tb/ptw_fault_pkg.sv" \
  $(foreach file,$(ECO1_FINAL),-o $(file))

$(ECO1_DIR)/final.stamp: $(ECO1_DIR)/6_final.hash $(ECO1_DIR)/scan_chains.hash | $(ECO1_DIR)/scan_chains.json
	rm -rf $(ECO1_DIR)/handoff $(ECO1_DIR)/gate $(ECO1_DIR)/checks $(ECO1_DIR)/6_final.gds
	cp $(ECO1_DIR)/6_final.hash $@

$(ECO1_DIR)/6_final.gds: $(ECO1_DIR)/final.stamp
	$(ECO1_MAKE) $@

# HAND-OFF
# The ECO's views go beside the release's: built under ECO1_DIR/handoff, and
# the abstract and timing models committed under handoff/eco1.
ECO1_HANDOFF = $(ECO1_DIR)/handoff
ECO1_COMMITTED = handoff/eco1
.PHONY: eco1-handoff eco1-handoff-commit
eco1-handoff: $(ECO1_DIR)/final.stamp $(ECO1_DIR)/6_final.gds
	$(ECO1_MAKE) handoff handoff-sums

eco1-handoff-commit: eco1-handoff
	mkdir -p $(ECO1_COMMITTED)
	cp $(addprefix $(ECO1_HANDOFF)/,$(COMMITTED_VIEWS)) $(ECO1_COMMITTED)/

# FLOORPLAN VIEW
# The floorplan check reads a flow folder. The ECO's holds its placed DEF
# (new cells placed, no fill) and its chains, and the release's database and
# placed timing reports, since the ECO repeats neither the floorplan nor the
# placement.
ECO1_FLOORPLAN = $(ECO1_DIR)/floorplan
$(ECO1_FLOORPLAN)/scan_chains.json: $(ECO1_DIR)/final.stamp
	rm -rf $(ECO1_FLOORPLAN) && mkdir -p $(ECO1_FLOORPLAN)/reports
	cp $(ECO1_DIR)/5_1_place.def $(ECO1_FLOORPLAN)/3_place.def
	cp $(FLOW_DIR)/reports/3_database.txt $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/reports/3_timing_$(mode).txt) $(ECO1_FLOORPLAN)/reports/
	cp $(ECO1_DIR)/scan_chains.json $@

# OWN CHECKS ON THE ECO
eco1_routed = $(MAKE) --no-print-directory eco1-routed-check
eco1_equivalence = $(ECO1_MAKE) equivalence EQUIV_NETLIST=$(ECO1_DIR)/6_final.v
eco1_scan_shift = $(ECO1_MAKE) scan-shift NETLIST=$(ECO1_DIR)/6_final.v
eco1_bist = $(ECO1_MAKE) bist-gate NETLIST=$(ECO1_DIR)/6_final.v
eco1_reset_xcheck = $(ECO1_MAKE) reset-xcheck NETLIST=$(ECO1_DIR)/6_final.v
eco1_fence_xcheck = $(MAKE) --no-print-directory fence-xcheck NETLIST=$(ECO1_DIR)/6_final.v GATE_DIR=$(ECO1_DIR)/gate
eco1_capture_ss = $(ECO1_MAKE) scan-capture-ss NETLIST=$(ECO1_DIR)/6_final.v
eco1_capture_ff = $(ECO1_MAKE) scan-capture-ff NETLIST=$(ECO1_DIR)/6_final.v
eco1_slvt_share = $(MAKE) --no-print-directory slvt-share FINAL_DEF=$(ECO1_DIR)/6_final.def
eco1_utilization = $(MAKE) --no-print-directory utilization FINAL_DEF=$(ECO1_DIR)/6_final.def
eco1_clock_slew = $(MAKE) --no-print-directory clock-slew FINAL_DEF=$(ECO1_DIR)/6_final.def OWN_CHECK_DIR=$(ECO1_DIR)/checks
eco1_sources = $(MAKE) --no-print-directory sources-check FINAL_DEF=$(ECO1_DIR)/6_final.def
eco1_floorplan = $(PYTHON) scripts/check_floorplan.py --flow-dir $(ECO1_FLOORPLAN) --config flow/config.mk --pdn $(PDN_TCL) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
eco1_liberty = $(ECO1_MAKE) liberty-check
ECO1_OWN_CHECKS = eco1_routed eco1_equivalence eco1_scan_shift eco1_bist eco1_reset_xcheck eco1_fence_xcheck eco1_slvt_share \
  eco1_utilization eco1_clock_slew eco1_floorplan eco1_sources eco1_capture_ss eco1_capture_ff eco1_liberty

.PHONY: eco1 eco1-checks eco1-routed-check
eco1-routed-check:
	@status=0; for check in $(ROUTED_CHECKS); do \
	  scripts/listed_miss.sh eco1_$$check $(PYTHON) scripts/routed_check.py $$check \
	    --flow-dir $(ECO1_DIR) --modes $(TIMING_MODES) --corners $(FINAL_CORNERS) || status=1; \
	done; exit $$status

eco1: eco1-layout $(ECO1_DIR)/6_final.gds $(ECO1_DIR)/scan_chains.json

eco1-checks: eco1 eco1-handoff $(ECO1_FLOORPLAN)/scan_chains.json
	@own=0; $(foreach check,$(ECO1_OWN_CHECKS),echo "OWN CHECK $(check) $$(date -u +%FT%TZ)"; \
	  $(LISTED) $(check) $($(check)) || { own=1; echo "OWN CHECK FAILED $(check)"; }; ) \
	echo "ECO1 OWN CHECKS $$( [ $$own = 0 ] && echo PASS || echo FAIL )"; [ $$own = 0 ]
