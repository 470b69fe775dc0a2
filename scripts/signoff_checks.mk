# OWN LAYOUT CHECKS
FINAL_DEF ?= $(FLOW_DIR)/6_final.def
OWN_CHECK_DIR ?= build/checks
define newline


endef

.PHONY: utilization slvt-share clock-slew power-sources sources-check

# UTILIZATION
utilization:
	$(PYTHON) scripts/utilization.py $(FINAL_DEF) --placed $(FLOW_DIR)/3_place.def --config flow/config.mk \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS)

# SLVT SHARE
slvt-share:
	$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)

# CLOCK-PIN SLEW
# Every mode at the slow, typical and fast corner, each in a session of its
# own, from one SPEF, judged at each against the specification's 60 ps. Without a SPEF beside the DEF the routed DEF is
# extracted first; SLEW_PARASITICS=placement serves a placed DEF.
SLEW_DIR = $(OWN_CHECK_DIR)/clock_slew
SLEW_MODES = func shift capture mbist
SLEW_CORNERS = SS TT FF
SLEW_TYPICAL = TT
# Corners judged against the specification's limit where the SDC sets none
SLEW_JUDGED = SS TT FF
SLEW_LIMIT_PS = 60
SLEW_SPEF_FILE ?= $(wildcard $(FINAL_DEF:.def=.spef))
SLEW_PARASITICS ?= $(if $(SLEW_SPEF_FILE),spef,extract)
SLEW_SPEF = $(if $(SLEW_SPEF_FILE),$(SLEW_SPEF_FILE),$(SLEW_DIR)/extracted.spef)
SLEW_ENV = SLEW_DEF=$(FINAL_DEF) SLEW_SPEF=$(SLEW_SPEF) SLEW_TYPICAL=$(SLEW_TYPICAL) SLEW_JUDGED="$(SLEW_JUDGED)" SLEW_LIMIT_PS=$(SLEW_LIMIT_PS) \
  SLEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
slew_session = env $(SLEW_ENV) SLEW_PARASITICS=$(if $(filter extract,$(SLEW_PARASITICS)),spef,$(SLEW_PARASITICS)) \
  SLEW_MODE=$(1) SLEW_CORNER=$(2) SLEW_SDC="$($(1)_SDC)" SLEW_LIB_FILES="$(call corner_libs,$(2))" \
  SLEW_REPORT=$(SLEW_DIR)/$(1)_$(2).txt $(PNR_RUN) scripts/clock_slew.tcl > $(SLEW_DIR)/$(1)_$(2).log 2>&1; \
  grep -m 1 '^CLOCK SLEW' $(SLEW_DIR)/$(1)_$(2).txt 2> /dev/null || echo "CLOCK SLEW $(1) $(2): no report"

clock-slew:
	rm -rf $(SLEW_DIR) && mkdir -p $(SLEW_DIR)
ifeq ($(SLEW_PARASITICS),extract)
	env $(SLEW_ENV) SLEW_PARASITICS=extract SLEW_LIB_FILES="$(call corner_libs,$(SLEW_TYPICAL))" \
	  $(PNR_RUN) scripts/clock_slew.tcl > $(SLEW_DIR)/extract.log 2>&1 || { tail -5 $(SLEW_DIR)/extract.log; exit 1; }
endif
	$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),@$(call slew_session,$(mode),$(corner))$(newline)))
	@failed=0; for mode in $(SLEW_MODES); do for corner in $(SLEW_CORNERS); do \
	  report=$(SLEW_DIR)/$${mode}_$${corner}.txt; \
	  if ! tail -1 $$report 2> /dev/null | grep -q "^CLOCK SLEW PASS"; then \
	    failed=1; grep -h 'FAIL\|OVER' $$report 2> /dev/null | head -5; tail -3 $(SLEW_DIR)/$${mode}_$${corner}.log; \
	  fi; \
	done; done; \
	echo "CLOCK SLEW $$( [ $$failed = 0 ] && echo PASS || echo FAIL ) over $(words $(SLEW_MODES)) modes and $(words $(SLEW_CORNERS)) corners"; \
	exit $$failed

# FEED POINTS
# signoff/ptw.sources.toml is generated and committed; sources-check fails
# when it no longer matches the bump settings or the final grid.
SOURCES_FILE = signoff/ptw.sources.toml
power-sources:
	$(PYTHON) scripts/bump_sources.py --config flow/config.mk --def $(FLOW_DIR)/3_place.def --output $(SOURCES_FILE)
sources-check:
	$(PYTHON) scripts/bump_sources.py --config flow/config.mk --def $(FINAL_DEF) --output $(SOURCES_FILE) --check

# MACRO PATHS
# Setup and hold of the paths that a macro launches and of those captured at a
# macro pin, in every mode at the slow and the fast corner, each in a session
# of its own. The kit has one set of extraction rules, so by default both
# corners read the SPEF beside the layout.
MACRO_DIR = $(OWN_CHECK_DIR)/macro_paths
MACRO_MODES = func shift capture mbist
MACRO_CORNERS = slow fast
# Test mode returns each collar's write data in place of the macro's read data
# (rtl/ptw_sram_*.sv), so no path leaves a macro in these modes.
MACRO_BYPASSED_MODES = shift capture
MACRO_LAYOUT ?= $(FINAL_DEF)
MACRO_SPEF_slow ?= $(FINAL_DEF:.def=.spef)
MACRO_SPEF_fast ?= $(MACRO_SPEF_slow)
macro_session = env FLOW_CORNERS=$(2) MACRO_MODE=$(1) MACRO_SDC="$($(1)_SDC)" MACRO_BYPASSED_MODES="$(MACRO_BYPASSED_MODES)" \
  MACRO_LAYOUT=$(MACRO_LAYOUT) MACRO_SPEF=$(MACRO_SPEF_$(2)) MACRO_REPORT=$(MACRO_DIR)/$(1)_$(2).txt \
  $(PNR_RUN) scripts/macro_paths.tcl > $(MACRO_DIR)/$(1)_$(2).log 2>&1

.PHONY: macro-paths
macro-paths:
	rm -rf $(MACRO_DIR) && mkdir -p $(MACRO_DIR)
	@failed=0; $(foreach mode,$(MACRO_MODES),$(foreach corner,$(MACRO_CORNERS),\
	  $(call macro_session,$(mode),$(corner)) || failed=1; \
	  grep -h '^MACRO PATHS.*\(worst\|none\)\|^MACRO PATHS FAIL' $(MACRO_DIR)/$(mode)_$(corner).txt 2> /dev/null \
	    || { echo "MACRO PATHS $(mode) $(corner): no report"; tail -3 $(MACRO_DIR)/$(mode)_$(corner).log; };)) \
	echo "MACRO PATHS $$( [ $$failed = 0 ] && echo PASS || echo FAIL ) over $(words $(MACRO_MODES)) modes and $(words $(MACRO_CORNERS)) corners"; \
	exit $$failed

# CORNER SPREAD
# The kit's own ratio of SS and FF to TT over its register, buffer and check
# tables, from which the SDC's macro derates are taken (entries of 50 ps and
# more, the size of the macros' own arcs).
.PHONY: corner-spread
corner-spread:
	$(PYTHON) scripts/corner_spread.py --floor-ps 50 --ss $(SLOW_LIB_FILES) --tt $(TYPICAL_LIB_FILES) --ff $(FAST_LIB_FILES)
