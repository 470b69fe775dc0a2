# ECO 2: SPARE CELLS
# Spare groups on the ECO 1 final database, with no change of function. The
# RTL, bench and model are release 1.1's, so ECO 2 has no patch and reuses the
# ECO 1 netlist of the patched RTL as its synthesis reference.
ECO2_DIR ?= build/eco2
ECO2_START ?= $(ECO1_DIR)/6_final.odb
# The synthesis reference and the sources that the checks read
ECO2_SYNTH_DIR ?= $(ECO1_DIR)
ECO2_SOURCES ?= RTL_FILES="$(ECO1_RTL)" GATE_DESIGN=eco/design.json BIST_RTL_DIR=$(ECO1_SRC)/rtl \
  GATE_PACKAGES="$(ECO1_SRC)/rtl/ptw_pkg.sv $(ECO1_SRC)/tb/ptw_fault_pkg.sv"

# Spares take the Vt of most of the logic. A tile of about 20 um holds one
# group if rows cover at least 40% of it, and a spare stays two sites clear
# of any clock tree cell.
export SPARE_FLAVOR = R
export SPARE_TILE_UM = 20
export SPARE_TILE_ROWS_PCT = 40
export SPARE_CLOCK_CLEARANCE = 2
SPARE_VARS = SPARE_FLAVOR SPARE_TILE_UM SPARE_TILE_ROWS_PCT SPARE_CLOCK_CLEARANCE

# The stages' timing and the hand-off parasitics come from an extraction with
# the kit's via resistances (ECO2_VIAS=1). ECO2_VIAS=0 keeps release 1.1's
# extraction, for the comparison of views.
ECO2_VIAS ?= 1

# $(call eco2_hash,stage,files,words)
define eco2_hash
$(ECO2_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call eco2_stage,name,command)
define eco2_stage
	@echo "ECO2 $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO2_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(ECO2_DIR)/reports/runtime.txt; \
	else \
	  rm -f $$@; tail -20 $(ECO2_DIR)/logs/$(1).log; echo "ECO2 $(1) failed, see $(ECO2_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

ECO2_ENV = RESULTS_DIR=$(ECO2_DIR) REPORTS_DIR=$(ECO2_DIR)/reports

# SPARES, PLACEMENT AND GLOBAL ROUTE
# Fill removed, the APB group and the tile groups placed in free sites with
# every start cell locked, tie nets made and the spare flops' clock pins
# joined to their nearest leaf nets, which are routed again globally.
$(eval $(call eco2_hash,5_1_grt,$(ECO2_START) eco/eco2_spares.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS) $(SPARE_VARS))))
$(ECO2_DIR)/5_1_grt.odb: $(ECO2_DIR)/5_1_grt.hash
	$(call eco2_stage,5_1_grt,$(STAGE_TIME) env $(ECO2_ENV) FLOW_CORNERS=slow ECO2_START=$(ECO2_START) $(PNR_RUN) eco/eco2_spares.tcl)
$(ECO2_DIR)/5_1_place.def: $(ECO2_DIR)/5_1_grt.odb

# DETAILED ROUTE AND FILL
$(eval $(call eco2_hash,5_2_route,$(ECO2_DIR)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(ECO2_DIR)/5_2_route.odb: $(ECO2_DIR)/5_2_route.hash
	$(call eco2_stage,5_2_route,$(STAGE_TIME) env $(ECO2_ENV) $(PNR_RUN) flow/detail_route.tcl)

$(eval $(call eco2_hash,5_3_fill,$(ECO2_DIR)/5_2_route.odb flow/fill.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) FILL_CELLS)))
$(ECO2_DIR)/5_3_fill.odb: $(ECO2_DIR)/5_3_fill.hash
	$(call eco2_stage,5_3_fill,$(STAGE_TIME) env $(ECO2_ENV) $(PNR_RUN) flow/fill.tcl)

# ECO CHECK
# Reports the routed spares' timing, congestion and router DRC and repairs
# nothing: the spares change no function and no start cell may change.
ECO2_CHECK_VARS = $(ROUTE_VARS) PNR_EXTRACT_KEEP_FAULTS RCX_RULES
$(eval $(call eco2_hash,5_4_eco,$(ECO2_DIR)/5_3_fill.odb eco/eco2_check.tcl $(ROUTE_SCRIPTS),$(call values,$(ECO2_CHECK_VARS))))
$(ECO2_DIR)/5_4_eco.odb: $(ECO2_DIR)/5_4_eco.hash
	$(call eco2_stage,5_4_eco,$(STAGE_TIME) env $(ECO2_ENV) EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" \
	  ECO2_START=$(ECO2_START) $(PNR_RUN) eco/eco2_check.tcl)

# FINAL
# With ECO2_VIAS=1 the router's extraction goes beside the final files, and
# 6_final.spef, which the timing, capture and hand-off steps read, comes from
# the extraction with via resistances.
ECO2_ROUTER_SPEF = $(if $(filter 1,$(ECO2_VIAS)),$(ECO2_DIR)/6_final_router.spef,$(ECO2_DIR)/6_final.spef)
$(eval $(call eco2_hash,6_final,$(ECO2_DIR)/5_4_eco.odb flow/final.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) PNR_EXTRACT_KEEP_FAULTS FILL_CELLS RCX_RULES TAP_CELL_NAME ECO2_VIAS)))
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.hash
	$(call eco2_stage,6_final,$(STAGE_TIME) env $(ECO2_ENV) FLOW_CORNERS=slow FINAL_SPEF=$(ECO2_ROUTER_SPEF) \
	  EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" $(PNR_RUN) flow/final.tcl)
$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v: $(ECO2_DIR)/6_final.odb

ifeq ($(ECO2_VIAS),1)
$(eval $(call eco2_hash,6_spef,$(ECO2_DIR)/6_final.def flow/extract_vias.tcl,$(call values,TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES PLATFORM_DIR VIA_EXTRACT_RUN)))
$(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_spef.hash
	$(call eco2_stage,6_spef,$(STAGE_TIME) env EXTRACT_DEF=$(ECO2_DIR)/6_final.def EXTRACT_SPEF=$@ $(VIA_EXTRACT_RUN) flow/extract_vias.tcl)
else
$(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_final.odb
endif

# Each mode and corner in a session of its own.
define eco2_timing
$(eval $(call eco2_hash,6_timing_$(1)_$(2),$(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef flow/final_timing.tcl flow/corners.tcl $($(1)_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS) FAST_LIB_FILES)))
$(ECO2_DIR)/reports/6_timing_$(1)_$(2).txt: $(ECO2_DIR)/6_timing_$(1)_$(2).hash
	$$(call eco2_stage,6_timing_$(1)_$(2),env $(ECO2_ENV) FLOW_CORNERS=$(2) TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" $$(PNR_RUN) flow/final_timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call eco2_timing,$(mode),$(corner)))))
ECO2_TIMING = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(ECO2_DIR)/reports/6_timing_$(mode)_$(corner).txt))

.PHONY: eco2-layout
eco2-layout: $(ECO2_TIMING)

# CHAIN DESCRIPTION
$(eval $(call eco2_hash,scan_chains,$(ECO2_DIR)/6_final.odb scripts/scan_chains.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(ECO2_DIR)/scan_chains.json: $(ECO2_DIR)/scan_chains.hash
	$(call eco2_stage,scan_chains,env RESULTS_DIR=$(ECO2_DIR) CHAINS_ODB=$(ECO2_DIR)/6_final.odb $(PNR_RUN) scripts/scan_chains.tcl)

# THE RELEASE'S RULES ON THE ECO
# As for ECO 1: a make of its own, pointed at the ECO's final files, whose
# outputs are cleared whenever the final database or the parasitics change.
# ECO1_DIR and ECO2_DIR are moved there to two different unused folders, so
# that the ECO rules stay out of its way without defining one target twice.
# The synthesis reference is the ECO 1 netlist of the patched RTL.
ECO2_FINAL = $(addprefix $(ECO2_DIR)/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.json)
ECO2_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO2_DIR) ECO1_DIR=$(ECO2_DIR)/none/eco1 ECO2_DIR=$(ECO2_DIR)/none/eco2 \
  HANDOFF_DIR=$(ECO2_DIR)/handoff GATE_DIR=$(ECO2_DIR)/gate OWN_CHECK_DIR=$(ECO2_DIR)/checks \
  $(ECO2_SOURCES) \
  $(if $(filter 1,$(ECO2_VIAS)),HANDOFF_SPEF_SOURCE=$(ECO2_DIR)/6_final.spef) \
  $(foreach file,$(ECO2_FINAL),-o $(file))

# The equivalence proof and its hints take the ECO 1 synthesis of the patched
# RTL, copied beside the ECO's final files.
$(ECO2_DIR)/1_synth.v: $(ECO2_SYNTH_DIR)/1_synth.v
	rm -rf $(ECO2_DIR)/1_synth_stages && cp -r $(ECO2_SYNTH_DIR)/1_synth_stages $(ECO2_DIR)/
	cp $< $@

$(ECO2_DIR)/final.stamp: $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/6_final.hash $(ECO2_DIR)/scan_chains.hash $(ECO2_DIR)/6_final.spef | $(ECO2_DIR)/scan_chains.json
	rm -rf $(ECO2_DIR)/handoff $(ECO2_DIR)/gate $(ECO2_DIR)/checks $(ECO2_DIR)/6_final.gds
	{ cat $(ECO2_DIR)/6_final.hash; sha256sum $(ECO2_DIR)/6_final.spef | cut -c1-64; } > $@

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/final.stamp
	$(ECO2_MAKE) $@

# HAND-OFF
# Built under ECO2_DIR/handoff; the abstract and timing models are committed
# under handoff/eco2.
ECO2_HANDOFF = $(ECO2_DIR)/handoff
ECO2_COMMITTED ?= handoff/eco2
.PHONY: eco2-handoff eco2-handoff-commit
eco2-handoff: $(ECO2_DIR)/final.stamp $(ECO2_DIR)/6_final.gds
	$(ECO2_MAKE) handoff handoff-sums

eco2-handoff-commit: eco2-handoff
	mkdir -p $(ECO2_COMMITTED)
	cp $(addprefix $(ECO2_HANDOFF)/,$(COMMITTED_VIEWS)) $(ECO2_COMMITTED)/

# FLOORPLAN VIEW
# The placed DEF with the spares, the ECO's chains, and the release's
# floorplan database and placed timing reports.
ECO2_FLOORPLAN = $(ECO2_DIR)/floorplan
$(ECO2_FLOORPLAN)/scan_chains.json: $(ECO2_DIR)/final.stamp
	rm -rf $(ECO2_FLOORPLAN) && mkdir -p $(ECO2_FLOORPLAN)/reports
	cp $(ECO2_DIR)/5_1_place.def $(ECO2_FLOORPLAN)/3_place.def
	cp $(FLOW_DIR)/reports/3_database.txt $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/reports/3_timing_$(mode).txt) $(ECO2_FLOORPLAN)/reports/
	cp $(ECO2_DIR)/scan_chains.json $@

# OWN CHECKS ON THE ECO
eco2_routed = $(MAKE) --no-print-directory eco2-routed-check
eco2_equivalence = $(ECO2_MAKE) equivalence EQUIV_NETLIST=$(ECO2_DIR)/6_final.v
eco2_scan_shift = $(ECO2_MAKE) scan-shift NETLIST=$(ECO2_DIR)/6_final.v
eco2_bist = $(ECO2_MAKE) bist-gate NETLIST=$(ECO2_DIR)/6_final.v
eco2_reset_xcheck = $(ECO2_MAKE) reset-xcheck NETLIST=$(ECO2_DIR)/6_final.v
eco2_fence_xcheck = $(MAKE) --no-print-directory fence-xcheck NETLIST=$(ECO2_DIR)/6_final.v GATE_DIR=$(ECO2_DIR)/gate
eco2_capture_ss = $(ECO2_MAKE) scan-capture-ss NETLIST=$(ECO2_DIR)/6_final.v
eco2_capture_ff = $(ECO2_MAKE) scan-capture-ff NETLIST=$(ECO2_DIR)/6_final.v
eco2_slvt_share = $(MAKE) --no-print-directory slvt-share FINAL_DEF=$(ECO2_DIR)/6_final.def
eco2_utilization = $(MAKE) --no-print-directory utilization FINAL_DEF=$(ECO2_DIR)/6_final.def
eco2_clock_slew = $(MAKE) --no-print-directory clock-slew FINAL_DEF=$(ECO2_DIR)/6_final.def OWN_CHECK_DIR=$(ECO2_DIR)/checks
eco2_sources = $(MAKE) --no-print-directory sources-check FINAL_DEF=$(ECO2_DIR)/6_final.def
eco2_floorplan = $(PYTHON) scripts/check_floorplan.py --flow-dir $(ECO2_FLOORPLAN) --config flow/config.mk --pdn $(PDN_TCL) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
eco2_liberty = $(ECO2_MAKE) liberty-check
ECO2_OWN_CHECKS = eco2_routed eco2_equivalence eco2_scan_shift eco2_bist eco2_reset_xcheck eco2_fence_xcheck eco2_slvt_share \
  eco2_utilization eco2_clock_slew eco2_floorplan eco2_sources eco2_capture_ss eco2_capture_ff eco2_liberty

.PHONY: eco2 eco2-checks eco2-routed-check eco2-ci
eco2-routed-check:
	@status=0; for check in $(ROUTED_CHECKS); do \
	  scripts/listed_miss.sh eco2_$$check $(PYTHON) scripts/routed_check.py $$check \
	    --flow-dir $(ECO2_DIR) --modes $(TIMING_MODES) --corners $(FINAL_CORNERS) || status=1; \
	done; exit $$status

eco2: eco2-layout $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/scan_chains.json

eco2-checks: eco2 eco2-handoff $(ECO2_FLOORPLAN)/scan_chains.json
	@own=0; $(foreach check,$(ECO2_OWN_CHECKS),echo "OWN CHECK $(check) $$(date -u +%FT%TZ)"; \
	  $(LISTED) $(check) $($(check)) || { own=1; echo "OWN CHECK FAILED $(check)"; }; ) \
	echo "ECO2 OWN CHECKS $$( [ $$own = 0 ] && echo PASS || echo FAIL )"; [ $$own = 0 ]

# The ECO's stages, their routed checks, the equivalence proof and the scan
# checks on a spare cut from its tie net and on a used spare. The bench is ECO 1's, which CI runs
# already.
eco2-ci: eco2-layout $(ECO2_DIR)/1_synth.v
	$(MAKE) --no-print-directory eco2-routed-check
	$(LISTED) eco2_equivalence $(eco2_equivalence)
	$(MAKE) --no-print-directory eco2-cut-spare

# VIEW COMPARISONS
# The ECO's views with release 1.1's extraction against handoff/eco1 show the
# spares' own effect; the views with via resistances against those show the
# extraction's.
ECO2_RC_DIR = $(ECO2_DIR)_rc11
ECO2_COMPARE = $(ECO2_DIR)/compare
.PHONY: eco2-compare
eco2-compare: eco2-handoff eco2-layout
	$(MAKE) --no-print-directory eco2-layout eco2-handoff ECO2_DIR=$(ECO2_RC_DIR) ECO2_VIAS=0
	mkdir -p $(ECO2_COMPARE)
	@{ echo "mode corner | setup, hold ps: release 1.1 | ECO 2, release 1.1's extraction | ECO 2, via resistances"; \
	  for mode in $(TIMING_MODES); do for corner in $(FINAL_CORNERS); do \
	    echo "$$mode $$corner $$(for dir in $(ECO1_DIR) $(ECO2_RC_DIR) $(ECO2_DIR); do \
	      awk '/^setup_wns_ps/ {setup = $$2} /^hold_wns_ps/ {hold = $$2} END {printf "| %s %s ", setup, hold}' \
	        $$dir/reports/6_timing_$${mode}_$$corner.txt; done)"; \
	  done; done; } | tee $(ECO2_COMPARE)/slack.txt
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  $(PYTHON) scripts/compare_views.py --corner $$corner $(ECO1_COMMITTED)/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO2_RC_DIR)/handoff/$(DESIGN_NAME)_$$corner.lib > $(ECO2_COMPARE)/spares_$$corner.txt || status=1; \
	  $(PYTHON) scripts/compare_views.py --corner $$corner $(ECO2_RC_DIR)/handoff/$(DESIGN_NAME)_$$corner.lib \
	    $(ECO2_HANDOFF)/$(DESIGN_NAME)_$$corner.lib > $(ECO2_COMPARE)/vias_$$corner.txt || status=1; \
	done; cat $(ECO2_COMPARE)/spares_*.txt $(ECO2_COMPARE)/vias_*.txt; exit $$status

# LEAF NETS THAT GAINED A SPARE FLOP
# Clock-pin slew, arrival and the registers' hold and setup slack on each
# such net, in release 1.1 and in ECO 2 with both extractions, at each
# corner in the functional mode.
ECO2_LEAVES = $(ECO2_COMPARE)/leaf_nets.txt
LEAF_CORNERS = slow typical fast
$(ECO2_LEAVES): $(ECO2_DIR)/5_1_grt.odb
	@mkdir -p $(ECO2_COMPARE)
	awk '$$1 == "clock" {print $$3}' $(ECO2_DIR)/reports/5_1_edit.txt | sort -u > $@
# $(call leaf_session,layout,odb,spef,corner)
leaf_session = env FLOW_CORNERS=$(4) LEAF_ODB=$(2) LEAF_SPEF=$(3) LEAF_SDC="$(func_SDC)" LEAF_NETS="$$(cat $(ECO2_LEAVES))" \
  LEAF_REPORT=$(ECO2_COMPARE)/leaf_$(1)_$(4).txt $(PNR_RUN) scripts/leaf_compare.tcl > $(ECO2_COMPARE)/leaf_$(1)_$(4).log 2>&1 \
  || { tail -5 $(ECO2_COMPARE)/leaf_$(1)_$(4).log; exit 1; }
.PHONY: eco2-leaves
eco2-leaves: $(ECO2_LEAVES) eco2-compare
	$(foreach corner,$(LEAF_CORNERS),$(call leaf_session,release,$(ECO1_DIR)/6_final.odb,$(ECO1_DIR)/6_final.spef,$(corner))$(newline)\
	  $(call leaf_session,spares,$(ECO2_RC_DIR)/6_final.odb,$(ECO2_RC_DIR)/6_final.spef,$(corner))$(newline)\
	  $(call leaf_session,vias,$(ECO2_DIR)/6_final.odb,$(ECO2_DIR)/6_final.spef,$(corner))$(newline))
	$(PYTHON) scripts/leaf_summary.py $(ECO2_COMPARE) --corners $(LEAF_CORNERS) | tee $(ECO2_COMPARE)/leaf_summary.txt

# A USED SPARE LEFT OFF ITS CHAIN
# Copies of the ECO's netlist and placed DEF in which one spare flop is left
# as a later ECO might leave it must fail both scan checks, each naming it:
# one with its scan input cut from its tie net, one with D, SI and SE still
# tied but its QN driving a spare inverter's input.
ECO2_CUT = $(ECO2_DIR)/cut_spare
ECO2_USED = $(ECO2_DIR)/used_spare
ECO2_CUT_FLOP = spare_t0_0_flop0
ECO2_USE_LOAD = spare_t0_0_inv0/A

# $(call spare_case,folder,options of scripts/cut_spare.py)
define spare_case
	rm -rf $(1) && mkdir -p $(1)/floorplan
	$(PYTHON) scripts/cut_spare.py --netlist $(ECO2_DIR)/6_final.v --def $(ECO2_FLOORPLAN)/3_place.def --flop $(ECO2_CUT_FLOP) $(2) \
	  --out-netlist $(1)/6_final.v --out-def $(1)/floorplan/3_place.def
	cp -r $(ECO2_FLOORPLAN)/reports $(ECO2_FLOORPLAN)/scan_chains.json $(1)/floorplan/
	cp $(ECO2_DIR)/scan_chains.json $(1)/
	$(ECO2_MAKE) GATE_DIR=$(1)/gate scan-shift NETLIST=$(1)/6_final.v > $(1)/scan_shift.log 2>&1; \
	  status=$$?; grep "SCAN" $(1)/scan_shift.log | tail -3; \
	  [ $$status != 0 ] && grep -q "$(ECO2_CUT_FLOP)" $(1)/scan_shift.log
	$(PYTHON) scripts/check_floorplan.py --flow-dir $(1)/floorplan --config flow/config.mk --pdn $(PDN_TCL) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) > $(1)/floorplan.log 2>&1; \
	  status=$$?; grep "scan flop" $(1)/floorplan.log; \
	  [ $$status != 0 ] && grep -q "$(ECO2_CUT_FLOP)" $(1)/floorplan.log
endef

.PHONY: eco2-cut-spare
eco2-cut-spare: $(ECO2_FLOORPLAN)/scan_chains.json
	$(call spare_case,$(ECO2_CUT),)
	@echo "ECO2 CUT SPARE PASS: both scan checks fail on $(ECO2_CUT_FLOP) with its scan input cut"
	$(call spare_case,$(ECO2_USED),--use $(ECO2_USE_LOAD))
	@echo "ECO2 USED SPARE PASS: both scan checks fail on $(ECO2_CUT_FLOP) with its QN driving $(ECO2_USE_LOAD) and D, SI and SE tied"

# PICTURE
# The spare groups over the macros, from the placed DEF, for the run record
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/5_1_place.def scripts/spare_picture.py scripts/shrink_picture.py
	$(PYTHON) scripts/spare_picture.py $< --lef $(ADDITIONAL_LEFS) --out $(ECO2_DIR)/spares.ppm
	$(PYTHON) scripts/shrink_picture.py $(ECO2_DIR)/spares.ppm runs/eco2_spares.png --factor 2
	rm -f $(ECO2_DIR)/spares.ppm
