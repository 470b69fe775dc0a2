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
