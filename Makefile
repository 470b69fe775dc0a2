SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include eco/release14.mk
include flow/flow.mk
include flow/handoff.mk
include tests/gate/gate.mk
include tests/sizes/sizes.mk
include formal/model.mk
include doc/tables.mk
include eco/eco2.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff
SIGNOFF_CONFIG = signoff/ptw_release14.toml
LISTED = scripts/listed_miss.sh

.PHONY: ci bench mutants coverage cases model-selftest early check signoff release-ci

# FUNCTION
cases:
	$(PYTHON) model/gen_cases.py

model-selftest:
	$(PYTHON) -m model.selftest

bench: release-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

mutants: release-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/mutants

coverage: release-src
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/coverage

# LAYOUT CHECKS
# An own check that fails passes here only where signoff/pending lists its key.
early: $(FLOW_DIR)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# The gate-level checks and the equivalence proof take the final netlist.
check: flow-check flow-routed-check
	$(LISTED) placed_slack $(PYTHON) scripts/placed_slack.py $(FLOW_DIR)/reports func capture mbist shift
	$(LISTED) equivalence $(MAKE) equivalence EQUIV_NETLIST=$(FLOW_DIR)/6_final.v
	$(LISTED) scan_shift $(MAKE) scan-shift NETLIST=$(FLOW_DIR)/6_final.v
	$(LISTED) reset_xcheck $(MAKE) reset-xcheck NETLIST=$(FLOW_DIR)/6_final.v

# SPARE CELLS
# The spare stage on the routed database, its routed checks, the equivalence
# proof of its netlist and the scan checks on a cut and on a used spare.
release-ci: eco2-ci
	$(LISTED) release_hit_sizes $(release_hit_sizes)

# CONTINUOUS INTEGRATION
ci: model-selftest bench mutants coverage flow early check release-ci

# SIGN-OFF
# The whole sign-off run on the final layout, then every own check on it. All
# of them run even after a failure, and the target fails at the end unless
# each miss is listed in signoff/pending.
include scripts/signoff_checks.mk
# The release's final layout is the spare stage's (ECO2_DIR), and its own
# checks are that stage's checks on it, with the APB sweep across presetn on
# the final netlist.
RELEASE_FINAL = $(ECO2_DIR)
RELEASE_OWN_CHECKS = $(ECO2_OWN_CHECKS) release_apb_gate release_macro_paths release_hit_sizes
release_apb_gate = $(MAKE) --no-print-directory apb-gate NETLIST=$(RELEASE_FINAL)/6_final.v GATE_DIR=$(RELEASE_FINAL)/gate
release_hit_sizes = $(MAKE) --no-print-directory hit-sizes
release_macro_paths = $(MAKE) --no-print-directory macro-paths FINAL_DEF=$(RELEASE_FINAL)/6_final.def \
  OWN_CHECK_DIR=$(RELEASE_FINAL)/checks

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

# Release 1.4: the flow on the release's copy of the sources, the spare stage
# on its routed database, the whole run of the release's configuration and
# every own check on the final layout.
signoff: $(FLOW_DIR)/6_final.def flow-timing eco2 eco2-handoff $(ECO2_FLOORPLAN)/scan_chains.json
	$(call signoff_run,ptw_release14,$(RELEASE_OWN_CHECKS))
