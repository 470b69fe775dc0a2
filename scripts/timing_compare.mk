# TIMING CORRELATION
# Run with the project's Makefile: make -f Makefile -f scripts/timing_compare.mk
# timing-compare COMPARE_SIGNOFF=<sign-off --out folder of slack>. COMPARE_SPEF
# can name sign-off's own extraction (COMPARE_SIGNOFF/parasitics/SS.spef) to
# time the flow's session on it.
COMPARE_SIGNOFF ?= build/signoff/slack
COMPARE_DIR ?= $(FLOW_DIR)/compare
COMPARE_SPEF ?= $(FLOW_DIR)/6_final.spef
COMPARE_PATHS ?=
COMPARE_CORNERS = slow fast

define timing_compare
$(COMPARE_DIR)/$(1)_$(2).tsv: $(FLOW_DIR)/6_final.odb $(COMPARE_SPEF) scripts/timing_compare_endpoints.tcl flow/corners.tcl $($(1)_SDC)
	@mkdir -p $(COMPARE_DIR)
	env FLOW_CORNERS=$(2) TIMING_MODE=$(1) TIMING_SDC="$($(1)_SDC)" COMPARE_SPEF=$(COMPARE_SPEF) \
	  COMPARE_OUTPUT=$$@ COMPARE_PATHS=$(COMPARE_PATHS) $$(PNR_RUN) scripts/timing_compare_endpoints.tcl \
	  > $(COMPARE_DIR)/$(1)_$(2).log 2>&1 || { tail -20 $(COMPARE_DIR)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(COMPARE_CORNERS),$(eval $(call timing_compare,$(mode),$(corner)))))

.PHONY: timing-compare
timing-compare: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(COMPARE_CORNERS),$(COMPARE_DIR)/$(mode)_$(corner).tsv))
	$(PYTHON) scripts/timing_compare.py --flow $(COMPARE_DIR) --signoff $(COMPARE_SIGNOFF)/timing \
	  --modes $(TIMING_MODES) --corners $(COMPARE_CORNERS)
