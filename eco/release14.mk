# RELEASE 1.4
# A new layout of the frozen rtl/, tb/ and model/ with ECO 1's and ECO 3's
# patches and release 1.4's mends applied in this order. The copy lives under
# RELEASE_SRC with the cases that its own generator writes, and the flow, the
# gate-level checks and sign-off read it.
RELEASE_SRC = build/src
RELEASE_PATCHES = eco/rtl_port_fence.patch eco/model_port_fence.patch eco/tb_port_fence.patch eco/tb_mutants.patch \
  eco/rtl_apb_reset.patch eco/model_apb_reset.patch eco/tb_apb_reset.patch \
  eco/rtl_group_error.patch eco/rtl_restart_install.patch eco/rtl_table_copy.patch eco/rtl_bist_status.patch \
  eco/rtl_error_record.patch eco/rtl_tap_update.patch eco/rtl_revision.patch eco/rtl_hit_slots.patch \
  eco/tb_walk_faults.patch eco/model_walk_faults.patch eco/tb_control_faults.patch eco/model_control_faults.patch \
  eco/model_fill_drop.patch
RELEASE_FROZEN = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py))

.PHONY: release-src

# Made again when the content of the frozen files or of a patch changes, not
# their dates.
$(RELEASE_SRC).hash: $(RELEASE_FROZEN) $(RELEASE_PATCHES) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(RELEASE_FROZEN) $(RELEASE_PATCHES); echo '$(RELEASE_PATCHES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(RELEASE_SRC)/applied: $(RELEASE_SRC).hash
	rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC)/tests
	cp -r rtl tb model $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(RELEASE_SRC) < $$patch || exit 1; done
	$(PYTHON) $(RELEASE_SRC)/model/gen_cases.py > $(RELEASE_SRC)/cases.log
	printf '%s\n' $(RELEASE_PATCHES) > $@

release-src: $(RELEASE_SRC)/applied

# SOURCES THAT THE FLOW AND CHECKS READ
RTL_FILES = $(addprefix $(RELEASE_SRC)/,rtl/ptw_pkg.sv $(filter-out rtl/ptw_pkg.sv,$(sort $(wildcard rtl/*.sv))))
$(RTL_FILES): $(RELEASE_SRC)/applied ;
RELEASE_DESIGN = eco/design_release14.json
GATE_DESIGN = $(RELEASE_DESIGN)
GATE_PACKAGES = $(RELEASE_SRC)/rtl/ptw_pkg.sv $(RELEASE_SRC)/tb/ptw_fault_pkg.sv
BIST_RTL_DIR = $(RELEASE_SRC)/rtl

# SPARE CELLS
# Release 1.2's spare groups are placed again on the routed database of the
# new layout by the same stage (eco/eco2.mk), which adds them in free sites
# and moves no other cell. Its final files are the release's.
ECO2_DIR = build/release
ECO2_START = $(FLOW_DIR)/6_final.odb
ECO2_SYNTH_DIR = $(FLOW_DIR)
ECO2_SOURCES = RTL_FILES="$(RTL_FILES)" GATE_DESIGN=$(RELEASE_DESIGN) BIST_RTL_DIR=$(BIST_RTL_DIR) \
  GATE_PACKAGES="$(GATE_PACKAGES)"
ECO2_COMMITTED = handoff/release14
