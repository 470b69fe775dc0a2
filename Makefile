SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/gate/gate.mk
include formal/model.mk
include doc/tables.mk
include eco/eco.mk
include eco/eco2.mk
include eco/eco3.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff
LISTED = scripts/listed_miss.sh

.PHONY: ci bench mutants coverage cases model-selftest early check signoff eco1-bench eco1-ci eco3-bench eco3-ci

# FUNCTION
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) -m model.selftest

bench:
	$(SIGNOFF) run signoff/ptw.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) run signoff/ptw.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage:
	$(SIGNOFF) run signoff/ptw.toml --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# LAYOUT CHECKS
# An own check that fails passes here only where signoff/pending lists its key.
early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) run signoff/ptw.toml --early $(FLOW_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# The gate-level checks and the equivalence proof take the final netlist.
check: flow-check flow-routed-check
	$(LISTED) placed_slack $(PYTHON) scripts/placed_slack.py $(FLOW_DIR)/reports func capture mbist shift
	$(LISTED) equivalence $(MAKE) equivalence EQUIV_NETLIST=$(FLOW_DIR)/6_final.v
	$(LISTED) scan_shift $(MAKE) scan-shift NETLIST=$(FLOW_DIR)/6_final.v
	$(LISTED) reset_xcheck $(MAKE) reset-xcheck NETLIST=$(FLOW_DIR)/6_final.v

# ECO 1
# The patched bench under the ECO's configuration, then the ECO's stages on
# the release's final database, its routed checks, its equivalence proof
# against the patched RTL and the fence check on its netlist.
eco1-bench: eco1-src
	$(SIGNOFF) run signoff/ptw_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1_bench

eco1-ci: eco1-bench eco1-layout
	$(MAKE) --no-print-directory eco1-routed-check
	$(LISTED) eco1_equivalence $(eco1_equivalence)
	$(LISTED) eco1_fence_xcheck $(eco1_fence_xcheck)

# ECO 3
# The release 1.3 bench, which holds ECO 1's cases with ECO 3's changed
# checks and the APB reset sweep, then ECO 3's stages on ECO 2's final
# database, their routed checks, the equivalence proof against the ECO 3 RTL
# and the sweep on the final netlist in four states.
eco3-bench: eco3-src
	$(SIGNOFF) run signoff/ptw_eco3.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco3_bench

eco3-ci: eco3-bench eco3-layout $(ECO3_DIR)/register_names.txt
	$(MAKE) --no-print-directory eco3-routed-check
	$(LISTED) eco3_equivalence $(eco3_equivalence)
	$(LISTED) eco3_apb_gate $(eco3_apb_gate)

# CONTINUOUS INTEGRATION
ci: model-selftest bench mutants coverage flow early check eco1-ci eco2-ci eco3-ci

# SIGN-OFF
# The whole sign-off run on the final layout, then every own check on it. All
# of them run even after a failure, and the target fails at the end unless
# each miss is listed in signoff/pending.
include scripts/signoff_checks.mk
SIGNOFF_LAYOUT = $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
SIGNOFF_NETLIST = $(FLOW_DIR)/6_final.v
OWN_CHECKS = final_routed final_equivalence final_scan_shift final_bist final_reset_xcheck final_slvt_share \
  final_utilization final_clock_slew floorplan final_sources final_capture_ss final_capture_ff final_liberty
# The flow's routed checks (router DRC, slack in every mode and corner, overflow,
# unrouted nets) with the final timing and clock reports, which the integration
# tables read too, and the equivalence proof of the final netlist.
final_routed = $(MAKE) flow-routed-check
final_equivalence = $(MAKE) equivalence EQUIV_NETLIST=$(SIGNOFF_NETLIST)
final_scan_shift = $(MAKE) scan-shift NETLIST=$(SIGNOFF_NETLIST)
# At-speed capture with the SDF of FLOW_DIR's netlist and SPEF at each corner
final_capture_ss = $(MAKE) scan-capture-ss NETLIST=$(SIGNOFF_NETLIST)
final_capture_ff = $(MAKE) scan-capture-ff NETLIST=$(SIGNOFF_NETLIST)
final_bist = $(MAKE) bist-gate NETLIST=$(SIGNOFF_NETLIST)
final_reset_xcheck = $(MAKE) reset-xcheck NETLIST=$(SIGNOFF_NETLIST)
final_slvt_share = $(MAKE) slvt-share FINAL_DEF=$(FLOW_DIR)/6_final.def
final_utilization = $(MAKE) utilization FINAL_DEF=$(FLOW_DIR)/6_final.def
final_clock_slew = $(MAKE) clock-slew FINAL_DEF=$(FLOW_DIR)/6_final.def
final_sources = $(MAKE) sources-check FINAL_DEF=$(FLOW_DIR)/6_final.def
final_liberty = $(MAKE) liberty-check
# Fill cells fill the final rows, so the floorplan rules are read on the placed DEF.
floorplan = $(PYTHON) scripts/check_floorplan.py --flow-dir $(FLOW_DIR) --config flow/config.mk --pdn $(PDN_TCL) \
  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

# SIGNOFF_ARGS passes further options to the whole run, such as --record or
# --release. STAMP lines give the time at which the layout was ready, the
# whole run ended and the own checks ended, so that a log shows the time of
# each part. The whole run's verdict (WHOLE RUN) and the own checks' result
# (OWN CHECKS) are printed apart, each with its own status; the target fails
# if either fails.
SIGNOFF_ARGS ?=
# $(call signoff_run,configuration,own checks)
define signoff_run
	@whole=0; own=0; \
	echo "STAMP layout ready $$(date -u +%FT%TZ)"; \
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_ARGS) || whole=1; \
	echo "STAMP whole run ended $$(date -u +%FT%TZ)"; \
	$(foreach check,$(2),echo "OWN CHECK $(check) $$(date -u +%FT%TZ)"; $(LISTED) $(check) $($(check)) || { own=1; echo "OWN CHECK FAILED $(check)"; }; ) \
	echo "STAMP own checks ended $$(date -u +%FT%TZ)"; \
	echo "WHOLE RUN $$( [ $$whole = 0 ] && echo PASS || echo FAIL )"; \
	echo "OWN CHECKS $$( [ $$own = 0 ] && echo PASS || echo FAIL )"; \
	[ $$whole = 0 ] && [ $$own = 0 ]
endef

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2
# Release 1.3: the release 1.0 flow, ECO 1 on its final database, ECO 2 on
# ECO 1's, ECO 3 on ECO 2's, the whole run of ECO 3's configuration and every
# own check on ECO 3's layout.
signoff: $(SIGNOFF_LAYOUT) flow-timing eco1 eco2 eco3 eco3-handoff $(ECO3_FLOORPLAN)/scan_chains.json
	$(call signoff_run,ptw_eco3,$(ECO3_OWN_CHECKS))

# Release 1.2 as it was signed off: the release 1.0 flow, ECO 1 and ECO 2,
# the whole run of ECO 2's configuration and every own check on ECO 2's
# layout.
signoff-1.2: $(SIGNOFF_LAYOUT) flow-timing eco1 eco2 eco2-handoff $(ECO2_FLOORPLAN)/scan_chains.json
	$(call signoff_run,ptw_eco2,$(ECO2_OWN_CHECKS))

# Release 1.1 as it was signed off: the release 1.0 flow, ECO 1 on its final
# database, the whole run of ECO 1's configuration and every own check on
# ECO 1's layout.
signoff-1.1: $(SIGNOFF_LAYOUT) flow-timing eco1 eco1-handoff $(ECO1_FLOORPLAN)/scan_chains.json
	$(call signoff_run,ptw_eco1,$(ECO1_OWN_CHECKS))

# Release 1.0 as it was signed off: the flow's layout, the whole run of the
# base configuration, whose rebuilt check compares handoff/ with these views,
# and every own check on that layout.
signoff-1.0: $(SIGNOFF_LAYOUT) flow-timing $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS))
	$(call signoff_run,ptw,$(OWN_CHECKS))
