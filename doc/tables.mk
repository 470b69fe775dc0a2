# INTEGRATION TABLES
# The tables in doc/tables are read from the final layout in FLOW_DIR and the
# views in HANDOFF_DIR, so run the flow and make handoff first. The recipe
# takes those files as they are and never starts a flow stage, and each script
# fails when a file or a line it needs is missing.
TABLES_DIR = doc/tables
TABLES_LAYOUT ?= the layout in $(FLOW_DIR)
TABLES_ARGS = --layout "$(TABLES_LAYOUT)"

.PHONY: integration-tables
integration-tables:
	@mkdir -p $(TABLES_DIR)
	$(PYTHON) scripts/pin_map.py --def $(FLOW_DIR)/6_final.def --config flow/config.mk --out-dir $(TABLES_DIR) $(TABLES_ARGS)
	$(PYTHON) scripts/clock_insertion.py --reports $(FLOW_DIR)/reports --out $(TABLES_DIR)/clock_insertion.rst $(TABLES_ARGS)
	$(PYTHON) scripts/port_timing.py --lib $(foreach corner,SS TT FF,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  --out $(TABLES_DIR)/port_timing.rst $(TABLES_ARGS)
	$(PYTHON) scripts/test_tables.py --bist $(HANDOFF_DIR)/bist.json --chains $(HANDOFF_DIR)/scan_chains.json \
	  --out-dir $(TABLES_DIR) $(TABLES_ARGS)
