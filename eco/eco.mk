# ECO 1: CORE PORT FENCE
# The released rtl/, tb/ and model/ stay as they are. Their patched copy, with
# the cases that the patched generator writes, lives under ECO1_SRC.
ECO1_DIR ?= build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(wildcard eco/rtl_port_fence.patch eco/model_port_fence.patch eco/tb_port_fence.patch)
ECO1_FROZEN = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

.PHONY: eco1-src

# A copy is made again when the content of the frozen files or the patches
# changes, not their dates.
$(ECO1_DIR)/src.hash: $(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco.mk FORCE
	@mkdir -p $(ECO1_DIR)
	@sha256sum $(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco.mk | sha256sum > $@.new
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
$(eval $(call eco_hash,1_synth,$(ECO1_SRC)/applied tools/synth.tcl $(FLOW_SDC) $(FLOW_SETTINGS),$(call values,$(SYNTH_VARS))))
$(ECO1_DIR)/1_synth.v: $(ECO1_DIR)/1_synth.hash
	@rm -rf $(ECO1_DIR)/1_synth_stages
	$(call eco_stage,1_synth,env $(ECO1_SYNTH_ENV) $(SYNTH_RUN))
