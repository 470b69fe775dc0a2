# ECO 3: FIRST APB TRANSFER AFTER RESET, METAL ONLY
# The release 1.1 copy of rtl/, tb/ and model/ with ECO 3's patches applied
# after ECO 1's. The layout starts from the ECO 2 final database and changes
# only metal and vias: spare cells are cut from their tie nets and joined to
# the fix.
ECO3_DIR ?= build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_START = $(ECO2_DIR)/6_final.odb
ECO3_PATCHES = $(wildcard eco/rtl_apb_reset.patch eco/model_apb_reset.patch eco/tb_apb_reset.patch)

.PHONY: eco3-src

# $(call eco3_hash,stage,files,words)
define eco3_hash
$(ECO3_DIR)/$(1).hash: $(2) FORCE
	@mkdir -p $(ECO3_DIR)/logs $(ECO3_DIR)/reports
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# $(call eco3_stage,name,command)
define eco3_stage
	@echo "ECO3 $(1)"
	@start=$$(date +%s); \
	if $(2) > $(ECO3_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start ))" >> $(ECO3_DIR)/reports/runtime.txt; \
	else \
	  rm -f $$@; tail -20 $(ECO3_DIR)/logs/$(1).log; echo "ECO3 $(1) failed, see $(ECO3_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

# PATCHED COPY
# Made again when the content of the frozen files or of either ECO's patches
# changes, not their dates.
$(eval $(call eco3_hash,src,$(ECO1_FROZEN) $(ECO1_PATCHES) $(ECO3_PATCHES),))
$(ECO3_SRC)/applied: $(ECO3_DIR)/src.hash
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_SRC)/tests
	cp -r rtl tb model $(ECO3_SRC)/
	for patch in $(ECO1_PATCHES) $(ECO3_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO3_SRC) < $$patch || exit 1; done
	$(PYTHON) $(ECO3_SRC)/model/gen_cases.py > $(ECO3_DIR)/cases.log
	printf '%s\n' $(ECO1_PATCHES) $(ECO3_PATCHES) > $@

eco3-src: $(ECO3_SRC)/applied

# SYNTHESIS OF THE PATCHED RTL
# The release's script and settings on the patched copy. This netlist is the
# sign-off reference of the metal fix and names the points that changed.
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_SYNTH_ENV = RTL_FILES="$(ECO3_RTL)" VERILOG_FILES="$(ECO3_RTL)" SYNTH_NETLIST=$(ECO3_DIR)/1_synth.v \
  SYNTH_STAGES=$(ECO3_DIR)/1_synth_stages REPORTS_DIR=$(ECO3_DIR)/reports
$(ECO3_RTL): $(ECO3_SRC)/applied ;
$(eval $(call eco3_hash,1_synth,$(ECO3_RTL) tools/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(SYNTH_VARS))))
$(ECO3_DIR)/1_synth.v: $(ECO3_DIR)/1_synth.hash
	@rm -rf $(ECO3_DIR)/1_synth_stages
	$(call eco3_stage,1_synth,env $(ECO3_SYNTH_ENV) $(SYNTH_RUN))

# CHANGED POINTS
# The equivalence run that lists them is in the tools' include.
include tools/eco3.mk

# MAPPING
# The read fix and the revision bits on the release 1.2 netlist's spares,
# checked against the patched netlist on every changed point.
ECO3_RELEASE = $(ECO2_DIR)/6_final.v
$(ECO3_DIR)/edits.txt: $(ECO3_DIR)/points.txt $(ECO3_DIR)/1_synth.v $(ECO3_RELEASE) $(ECO2_DIR)/6_final.def \
  $(ECO2_DIR)/scan_chains.json eco/eco3_map.py
	@mkdir -p $(ECO3_DIR)/reports
	$(PYTHON) eco/eco3_map.py --release $(ECO3_RELEASE) --patched $(ECO3_DIR)/1_synth.v --points $(ECO3_DIR)/points.txt \
	  --new-registers $(ECO3_DIR)/new_registers.txt --def $(ECO2_DIR)/6_final.def --chains $(ECO2_DIR)/scan_chains.json \
	  --lib $(LIB_FILES) --macro-lef $(ADDITIONAL_LEFS) --out $@.new > $(ECO3_DIR)/reports/map.txt
	mv $@.new $@

ECO3_ENV = RESULTS_DIR=$(ECO3_DIR) REPORTS_DIR=$(ECO3_DIR)/reports

# The used spare flop and the register that it holds, for the equivalence
# checker, which pairs registers by name.
$(ECO3_DIR)/register_names.txt: $(ECO3_DIR)/edits.txt
	awk '$$1 == "register" {print $$2, $$3}' $< > $@
	test -s $@

# EDIT AND GLOBAL ROUTE
# On the release 1.2 final database, fill included: the used spare pins are
# cut from their tie nets and joined as mapped, and the touched nets are
# routed again globally. No cell is placed, moved, resized or removed.
$(eval $(call eco3_hash,5_1_grt,$(ECO3_START) $(ECO3_DIR)/edits.txt eco/eco3_edit.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(ECO3_DIR)/5_1_grt.odb: $(ECO3_DIR)/5_1_grt.hash
	$(call eco3_stage,5_1_grt,$(STAGE_TIME) env $(ECO3_ENV) FLOW_CORNERS=slow ECO3_START=$(ECO3_START) \
	  ECO3_EDITS=$(ECO3_DIR)/edits.txt $(PNR_RUN) eco/eco3_edit.tcl)
$(ECO3_DIR)/5_1_place.def: $(ECO3_DIR)/5_1_grt.odb

# DETAILED ROUTE
# The release's script: the router routes the nets that lost their wires.
# Fill stays as release 1.2 placed it, so there is no fill stage.
$(eval $(call eco3_hash,5_2_route,$(ECO3_DIR)/5_1_grt.odb flow/detail_route.tcl $(ROUTE_SCRIPTS),$(call values,$(ROUTE_VARS))))
$(ECO3_DIR)/5_2_route.odb: $(ECO3_DIR)/5_2_route.hash
	$(call eco3_stage,5_2_route,$(STAGE_TIME) env $(ECO3_ENV) $(PNR_RUN) flow/detail_route.tcl)

# ECO CHECK
# Cells against the start, timing on the extraction with via resistances,
# congestion and router DRC, with nothing repaired.
ECO3_CHECK_VARS = $(ROUTE_VARS) RCX_RULES PLATFORM_DIR VIA_EXTRACT_RUN
$(eval $(call eco3_hash,5_4_eco,$(ECO3_DIR)/5_2_route.odb eco/eco3_check.tcl flow/extract_vias.tcl $(ROUTE_SCRIPTS),$(call values,$(ECO3_CHECK_VARS))))
$(ECO3_DIR)/5_4_eco.odb: $(ECO3_DIR)/5_4_eco.hash
	$(call eco3_stage,5_4_eco,$(STAGE_TIME) env $(ECO3_ENV) VIA_EXTRACT_RUN="$(VIA_EXTRACT_RUN)" $(PNR_RUN) eco/eco3_check.tcl)

# FINAL
# The router's extraction goes beside the final files, and 6_final.spef
# comes from the extraction with via resistances, as in ECO 2.
$(eval $(call eco3_hash,6_final,$(ECO3_DIR)/5_4_eco.odb flow/final.tcl $(ROUTE_SCRIPTS),$(call values,$(LIBRARY_VARS) PNR_EXTRACT_KEEP_FAULTS FILL_CELLS RCX_RULES TAP_CELL_NAME)))
$(ECO3_DIR)/6_final.odb: $(ECO3_DIR)/6_final.hash
	$(call eco3_stage,6_final,$(STAGE_TIME) env $(ECO3_ENV) FLOW_CORNERS=slow FINAL_SPEF=$(ECO3_DIR)/6_final_router.spef \
	  EXTRACT_KEEP_FAULTS="$(PNR_EXTRACT_KEEP_FAULTS)" $(PNR_RUN) flow/final.tcl)
$(ECO3_DIR)/6_final.def $(ECO3_DIR)/6_final.v: $(ECO3_DIR)/6_final.odb

$(eval $(call eco3_hash,6_spef,$(ECO3_DIR)/6_final.def flow/extract_vias.tcl,$(call values,TECH_LEF SC_LEF ADDITIONAL_LEFS RCX_RULES PLATFORM_DIR VIA_EXTRACT_RUN)))
$(ECO3_DIR)/6_final.spef: $(ECO3_DIR)/6_spef.hash
	$(call eco3_stage,6_spef,$(STAGE_TIME) env EXTRACT_DEF=$(ECO3_DIR)/6_final.def EXTRACT_SPEF=$@ $(VIA_EXTRACT_RUN) flow/extract_vias.tcl)

# Each mode and corner in a session of its own.
define eco3_timing
$(eval $(call eco3_hash,6_timing_$(1)_$(2),$(ECO3_DIR)/6_final.odb $(ECO3_DIR)/6_final.spef flow/final_timing.tcl flow/corners.tcl $($(1)_SDC) $(FLOW_SETTINGS),$(call values,$(LIBRARY_VARS) FAST_LIB_FILES)))
$(ECO3_DIR)/reports/6_timing_$(1)_$(2).txt: $(ECO3_DIR)/6_timing_$(1)_$(2).hash
	$$(call eco3_stage,6_timing_$(1)_$(2),env $(ECO3_ENV) FLOW_CORNERS=$(2) TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" $$(PNR_RUN) flow/final_timing.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(eval $(call eco3_timing,$(mode),$(corner)))))
ECO3_TIMING = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(FINAL_CORNERS),$(ECO3_DIR)/reports/6_timing_$(mode)_$(corner).txt))

.PHONY: eco3-layout
eco3-layout: $(ECO3_TIMING)

# CHAIN DESCRIPTION
# Traced again from the ECO's database, with the used flop on its chain.
$(eval $(call eco3_hash,scan_chains,$(ECO3_DIR)/6_final.odb scripts/scan_chains.tcl $(FLOW_SETTINGS),$(call values,$(SCAN_VARS))))
$(ECO3_DIR)/scan_chains.json: $(ECO3_DIR)/scan_chains.hash
	$(call eco3_stage,scan_chains,env RESULTS_DIR=$(ECO3_DIR) CHAINS_ODB=$(ECO3_DIR)/6_final.odb $(PNR_RUN) scripts/scan_chains.tcl)

# THE RELEASE'S RULES ON THE ECO
# As for ECO 2: a make of its own, pointed at the ECO's final files. The
# synthesis reference, the sources and the bench are ECO 3's.
ECO3_FINAL = $(addprefix $(ECO3_DIR)/,1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef scan_chains.json)
ECO3_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO3_DIR) ECO1_DIR=$(ECO3_DIR)/none/eco1 ECO2_DIR=$(ECO3_DIR)/none/eco2 \
  ECO3_DIR=$(ECO3_DIR)/none/eco3 HANDOFF_DIR=$(ECO3_DIR)/handoff GATE_DIR=$(ECO3_DIR)/gate OWN_CHECK_DIR=$(ECO3_DIR)/checks \
  RTL_FILES="$(ECO3_RTL)" GATE_DESIGN=eco/design_eco3.json \
  BIST_RTL_DIR=$(ECO3_SRC)/rtl GATE_PACKAGES="$(ECO3_SRC)/rtl/ptw_pkg.sv $(ECO3_SRC)/tb/ptw_fault_pkg.sv" \
  HANDOFF_SPEF_SOURCE=$(ECO3_DIR)/6_final.spef \
  $(foreach file,$(ECO3_FINAL),-o $(file))

$(ECO3_DIR)/final.stamp: $(ECO3_DIR)/1_synth.v $(ECO3_DIR)/register_names.txt $(ECO3_DIR)/6_final.hash $(ECO3_DIR)/scan_chains.hash $(ECO3_DIR)/6_final.spef | $(ECO3_DIR)/scan_chains.json
	rm -rf $(ECO3_DIR)/handoff $(ECO3_DIR)/gate $(ECO3_DIR)/checks $(ECO3_DIR)/6_final.gds
	{ cat $(ECO3_DIR)/6_final.hash; sha256sum $(ECO3_DIR)/6_final.spef | cut -c1-64; sha256sum $(ECO3_DIR)/1_synth.v | cut -c1-64; } > $@

$(ECO3_DIR)/6_final.gds: $(ECO3_DIR)/final.stamp
	$(ECO3_MAKE) $@

# HAND-OFF
ECO3_HANDOFF = $(ECO3_DIR)/handoff
ECO3_COMMITTED = handoff/eco3
.PHONY: eco3-handoff eco3-handoff-commit
eco3-handoff: $(ECO3_DIR)/final.stamp $(ECO3_DIR)/6_final.gds
	$(ECO3_MAKE) handoff handoff-sums

eco3-handoff-commit: eco3-handoff
	mkdir -p $(ECO3_COMMITTED)
	cp $(addprefix $(ECO3_HANDOFF)/,$(COMMITTED_VIEWS)) $(ECO3_COMMITTED)/

# FLOORPLAN VIEW
# The edited DEF without fill, the ECO's chains, and the release's
# floorplan database and placed timing reports.
ECO3_FLOORPLAN = $(ECO3_DIR)/floorplan
$(ECO3_DIR)/5_1_place_nofill.def: $(ECO3_DIR)/5_1_grt.odb eco/eco3_placed_view.tcl
	$(call eco3_stage,5_1_placed_view,env $(ECO3_ENV) $(PNR_RUN) eco/eco3_placed_view.tcl)

$(ECO3_FLOORPLAN)/scan_chains.json: $(ECO3_DIR)/final.stamp $(ECO3_DIR)/5_1_place_nofill.def
	rm -rf $(ECO3_FLOORPLAN) && mkdir -p $(ECO3_FLOORPLAN)/reports
	cp $(ECO3_DIR)/5_1_place_nofill.def $(ECO3_FLOORPLAN)/3_place.def
	cp $(FLOW_DIR)/reports/3_database.txt $(foreach mode,$(TIMING_MODES),$(FLOW_DIR)/reports/3_timing_$(mode).txt) $(ECO3_FLOORPLAN)/reports/
	cp $(ECO3_DIR)/scan_chains.json $@

# OWN CHECKS ON THE ECO
eco3_routed = $(MAKE) --no-print-directory eco3-routed-check
eco3_equivalence = $(ECO3_MAKE) equivalence EQUIV_NETLIST=$(ECO3_DIR)/6_final.v EQUIV_REGISTER_NAMES=$(ECO3_DIR)/register_names.txt
eco3_scan_shift = $(ECO3_MAKE) scan-shift NETLIST=$(ECO3_DIR)/6_final.v
eco3_bist = $(ECO3_MAKE) bist-gate NETLIST=$(ECO3_DIR)/6_final.v
eco3_reset_xcheck = $(ECO3_MAKE) reset-xcheck NETLIST=$(ECO3_DIR)/6_final.v
eco3_fence_xcheck = $(MAKE) --no-print-directory fence-xcheck NETLIST=$(ECO3_DIR)/6_final.v GATE_DIR=$(ECO3_DIR)/gate
eco3_capture_ss = $(ECO3_MAKE) scan-capture-ss NETLIST=$(ECO3_DIR)/6_final.v
eco3_capture_ff = $(ECO3_MAKE) scan-capture-ff NETLIST=$(ECO3_DIR)/6_final.v
eco3_slvt_share = $(MAKE) --no-print-directory slvt-share FINAL_DEF=$(ECO3_DIR)/6_final.def
eco3_utilization = $(MAKE) --no-print-directory utilization FINAL_DEF=$(ECO3_DIR)/6_final.def
eco3_clock_slew = $(MAKE) --no-print-directory clock-slew FINAL_DEF=$(ECO3_DIR)/6_final.def OWN_CHECK_DIR=$(ECO3_DIR)/checks
eco3_sources = $(MAKE) --no-print-directory sources-check FINAL_DEF=$(ECO3_DIR)/6_final.def
eco3_floorplan = $(PYTHON) scripts/check_floorplan.py --flow-dir $(ECO3_FLOORPLAN) --config flow/config.mk --pdn $(PDN_TCL) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
eco3_liberty = $(ECO3_MAKE) liberty-check
# The APB transfers across presetn and the IDCODE, in four states
eco3_apb_gate = $(MAKE) --no-print-directory eco3-apb-gate NETLIST=$(ECO3_DIR)/6_final.v GATE_DIR=$(ECO3_DIR)/gate
ECO3_OWN_CHECKS = eco3_routed eco3_equivalence eco3_scan_shift eco3_bist eco3_reset_xcheck eco3_fence_xcheck eco3_apb_gate \
  eco3_slvt_share eco3_utilization eco3_clock_slew eco3_floorplan eco3_sources eco3_capture_ss eco3_capture_ff eco3_liberty

.PHONY: eco3 eco3-checks eco3-routed-check eco3-ci
eco3-routed-check:
	@status=0; for check in $(ROUTED_CHECKS); do \
	  scripts/listed_miss.sh eco3_$$check $(PYTHON) scripts/routed_check.py $$check \
	    --flow-dir $(ECO3_DIR) --modes $(TIMING_MODES) --corners $(FINAL_CORNERS) || status=1; \
	done; exit $$status

eco3: eco3-layout $(ECO3_DIR)/6_final.gds $(ECO3_DIR)/scan_chains.json

eco3-checks: eco3 eco3-handoff $(ECO3_FLOORPLAN)/scan_chains.json
	@own=0; $(foreach check,$(ECO3_OWN_CHECKS),echo "OWN CHECK $(check) $$(date -u +%FT%TZ)"; \
	  $(LISTED) $(check) $($(check)) || { own=1; echo "OWN CHECK FAILED $(check)"; }; ) \
	echo "ECO3 OWN CHECKS $$( [ $$own = 0 ] && echo PASS || echo FAIL )"; [ $$own = 0 ]

# SLACK AT THE FIX
# Setup and hold at every endpoint of the fix and at the two new scan hops,
# before (release 1.2) and after, in func and shift at SS and FF.
ECO3_COMPARE_DIR = $(ECO3_DIR)/compare_slack
ECO3_PATH_MODES = func shift
$(ECO3_COMPARE_DIR)/pins.txt: $(ECO3_DIR)/edits.txt
	@mkdir -p $(ECO3_COMPARE_DIR)
	{ awk '$$1 == "connect" && ($$3 == "D" || $$3 == "SI") {print $$2 "/" $$3}' $<; \
	  echo 'u_apb_regs.apb_prdata*/D'; echo 'u_apb_regs.apb_pslverr*/D'; echo 'u_apb_regs.ptab_size*/D'; echo 'apb_pready'; \
	} | sed -e 's/\[/\\[/g' -e 's/\]/\\]/g' > $@
# $(call path_session,label,database folder,mode,corner)
path_session = env FLOW_CORNERS=$(4) PATHS_ODB=$(2)/6_final.odb PATHS_SPEF=$(2)/6_final.spef PATHS_SDC="$($(3)_SDC)" \
  PATHS_PINS=$(ECO3_COMPARE_DIR)/pins.txt PATHS_REPORT=$(ECO3_COMPARE_DIR)/$(1)_$(3)_$(4).txt $(PNR_RUN) eco/eco3_paths.tcl \
  > $(ECO3_COMPARE_DIR)/$(1)_$(3)_$(4).log 2>&1 || { tail -5 $(ECO3_COMPARE_DIR)/$(1)_$(3)_$(4).log; exit 1; }
.PHONY: eco3-paths
eco3-paths: $(ECO3_COMPARE_DIR)/pins.txt eco3-layout
	$(foreach mode,$(ECO3_PATH_MODES),$(foreach corner,$(FINAL_CORNERS),$(call path_session,release,$(ECO2_DIR),$(mode),$(corner))$(newline)\
	  $(call path_session,eco3,$(ECO3_DIR),$(mode),$(corner))$(newline)))
	@for file in $(ECO3_COMPARE_DIR)/eco3_*.txt; do echo "== $$file"; paste -d' ' $${file/eco3_/release_} $$file \
	  | awk '{printf "%-58s before setup %8s hold %8s | after setup %8s hold %8s\n", $$1, $$5, $$7, $$12, $$14}'; done \
	  | tee $(ECO3_COMPARE_DIR)/summary.txt
