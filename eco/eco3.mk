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
