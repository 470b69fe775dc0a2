SHELL := /bin/bash
.DEFAULT_GOAL := ci

include tools/tools.mk
include flow/flow.mk
include flow/handoff.mk
include tests/gate/gate.mk
include formal/model.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT = build/signoff
LISTED = scripts/listed_miss.sh

.PHONY: ci bench mutants coverage cases model-selftest early check signoff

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

check: flow-check
	$(LISTED) placed_slack $(PYTHON) scripts/placed_slack.py $(FLOW_DIR)/reports func capture mbist shift
	$(LISTED) equivalence $(MAKE) equivalence
	$(LISTED) scan_shift $(MAKE) scan-shift
	$(LISTED) reset_xcheck $(MAKE) reset-xcheck

# CONTINUOUS INTEGRATION
ci: model-selftest bench mutants flow early check

# SIGN-OFF
signoff:
	$(SIGNOFF) run signoff/ptw.toml -j $(SIGNOFF_JOBS)
